Release 1.6: four RTL mends (release run)
=========================================

Release 1.6 mends four defects of the RTL that were found against the specification and the
interface, and lays out both levels once with them. The release run is
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``762ae58`` with the locked
files beside it and an empty HOME, on 8 cores. It rebuilt both levels, and the sign-off passed at
both, then again with ``--release``. The project's clock-tree and crosstalk checks miss as in
1.5, so 1.6 is not signed off, and the clock-tree check now also finds the top's scan_clk insertion less than 50 ps under its
limit.

Mends and their tests
---------------------

Each test is a unit bench that drives the case given with the defect. All three benches were run
on the RTL of ``136bc9f`` (1.5's RTL with the gate FIFO's depth as a package parameter) and fail
there; they pass on ``762ae58``. ``make unit-crossing`` needs the dealer stage's new fill port, so
its run on the old RTL used the bench with that port renamed back.

============================================  ===========================================  =========================================
Defect and test                               ``136bc9f``                                  ``762ae58``
============================================  ===========================================  =========================================
A stop of 0.5 us at the marker of a full      ``FIFO_OVERFLOWS`` 1, 17 of B's 128          0 overflows, all 10 and 128 records
emission after one of 10 gates                records leave
(``make unit-gaps``, ``short_stop``)
The same over short emissions of 1, 10, 64,   17 of 35 cases fail                          0 of 35 fail
120 and 128 gates and stops of 0.3 to 0.9 us
(``short_stop_sweep``)
Nine emissions lost whole at a full FIFO      gate 0 of the next emission: refresh count   refresh count 16, history count 1
(``lost_emissions``)                          7, history count 8
Settings changed 6 us into an emission by a   4 records with the log codes of one          0 split records (48 old, 80 new)
clk_apb soft reset (``make                    setting and vz, vx of the next
unit-settings-split``, ``reset``)
The same by WINDOW and then KZ (``writes``)   2 split records                              0 split records
A clk_bf reset while gate 0 of the next       the dealer took a cleared word (17 of 7,729  0 of 46,364 reads wrong, 360 trials; every
emission is in the write pointer              reads wrong), and held copies captured       held-copy capture a value that was sent
synchronizer (``make unit-crossing``)         values never sent (1,140 errors in all)
============================================  ===========================================  =========================================

The mends:

* The dealer hands a gap to the four dealer stages in one step. Each stage counts its empty entries
  (up to 63) and sends them at one per cycle ahead of the two data entries it can hold, while the
  dealer reads on. A gap of 64 gates reaches the partitions in 16 cycles, and a gap no longer holds
  the gate FIFO's read side, so a stop after a short emission keeps the cover of 16 entries and the
  0.9 us bound (specification, sections Gate FIFO and dealer and Gate FIFO cover and the longest
  stop).
* The front end counts the emissions whose gate 0 meets a full FIFO (8 bits, saturating), and the
  next first entry carries the count in ``lost`` (the entry grows to 80 bits). The dealer sends 128
  empty entries for each lost emission, so the partitions count them and every gate's history
  restarts. The reference model follows; no generated case changed.
* The partition samples Kz and Kx with window, scale and log offset at the gate start and returns
  them on ``result_kz`` and ``result_kx`` (64 new partition ports, 222 in all), from which the lane
  takes them with the gate's first code.
* The gate FIFO's row words and the handshakes' held copies have no reset, so that a reset of one
  domain never changes a value that the other domain can still take. The specification's section
  Crossings lists every crossing of that shape with the reason it is safe, and the top's crossing
  waivers give the same reasons.

The sign-off's top mutants on the new RTL left survivor 96 alive (the clk_bf settings copy taken
without its capture condition, which the held copy without reset opened). ``make unit-crossing``
now also checks that a destination copy changes only on an edge that captures, on an ungated copy
of that shape, and it fails with that mutation (commit ``0687e11``). ``make port-timing`` on
``762ae58`` gives the same record latency (145 and 241 edges) and first-marker edges after a soft
reset as the specification states.

Layout
------

The first trial build of the mended RTL (``make top-abstract``, 8 cores) stopped in the top's
hold ECO::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
   'scan_out_buffer_21/A': scan_out_buffer_21 is under dont_touch

The ECO now lifts a kept cell's ``dont_touch`` for the insertion in front of it and sets it again
(commit ``762ae58``); the second build (b2) inserted 87 delay cells and ended, and its sign-off
slack and clocks checks gave the release run's figures (partition +0.405 ns, top +0.274 ns). A trial with the gate
FIFO at 32 entries, made before the dealer's mend was chosen, had missed clk_bf setup by 1.26 ns
at the flow's final report on the half-cycle paths from the falling-edge capture registers through
the sum into the 32 rows (the same build at 16 entries: +0.23 ns), so the depth stayed 16.

======================================  ======================================  ======================================
Item                                    vdp_partition                           vdp_top
======================================  ======================================  ======================================
``--record``                            SIGNOFF PASS, 29 checks, ``lock``       SIGNOFF PASS, 30 checks, ``lock``
                                        passed (DRC 1,158 s, LVS 658 s)         passed (DRC 2,444 s, LVS 813 s)
``--release`` (own ``--out``)           SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 31 checks
setup / hold, slow / fast, func         +0.405 / +0.055 ns (1.5: +0.374 /       +0.274 / +0.081 ns (1.5: +0.685 /
                                        +0.060)                                 +0.085)
setup, shift, slow                      +18.504 ns                              +1.721 ns
recovery at slow / removal at fast      +1.356 / +0.294 ns                      +4.073 / +0.275 ns
power, workload, typical                31.605 mW (1.5: 31.655)                 151.425 mW with four partitions
                                                                                (1.5: 150.828)
IR drop                                 0.081% (0.972 mV)                       0.044% (0.532 mV)
cells (sign-off's size check)           28,488 (1.5: 28,449)                    30,064 (1.5: 28,226)
standard-cell area                      540,533 um2 (1.5: 538,505)              949,833 um2 (1.5: 894,996)
RTL check, random compare points        572 of 12,987                           83 of 28,805
======================================  ======================================  ======================================

The top's worst setup is now on the ``spectrum_data`` registers from ``spectrum_ready`` (+0.274 ns
against the 0.25 ns target; flat +0.244 ns on the same path). The top's own cells grew by 1,838 in
the size check, most of them in the dealer stages' skid registers and counts and the dealer's
plan, and the gate FIFO's eight more bits per entry.

``runs/signoff.csv`` is from this run. In the stop-edges run of the locked bench, ``spectrum_ready``
high in 26 of every 42 cycles (below the duty) dropped 9 records, each whole and counted (1.5: 0);
at 27 of 42 none was dropped. The specification bounds no count below the duty.

Project checks
--------------

``make checks`` and ``make handoff-checks`` ran in the record run with ``make -k``:

==============================================  ==========================================
Check                                           Result on the release run's layouts
==============================================  ==========================================
four-state reset, RTL and netlists              PASS
scan shift, 4 partition and 22 top chains       PASS
flat timing, Liberty 0.1.4                      PASS in timing: func setup +0.244, hold
                                                +0.069 ns; shift setup +1.662, hold
                                                +0.069 ns
flat timing, Liberty 0.1.3                      PASS
clock trees                                     **FAIL**: scan_clk 2.721 ns at partition
                                                flops, 2.650 ns at top flops
crosstalk                                       **FAIL**, 33 reasons (below)
utilization and channels                        PASS: 51.19%, 29.76 um
==============================================  ==========================================

The clock-tree check's scan_clk lines at the slow corner::

   scan_clk partition  15676     2.283     2.559     2.721     2.700  insertion MISSED
   scan_clk top         9429     2.149     2.479     2.650     2.700  insertion met with less than 50 ps to spare, FAIL
   scan_clk both       25105     2.149     2.559         -     0.500  skew 0.410 met

The partition's figure was 2.731 ns in 1.5. The top's was 2.575 ns; its tree now serves 9,429
registers against 8,943. clk_dsp reaches partition and top flops at 2.681 and 2.610 ns (skew
0.386 ns), clk_bf at 1.936 ns (skew 0.146 ns) and clk_apb at 1.106 ns.

Trial u1 repeated 1.5's trial t8 on the mended RTL: the partition's trunk rule at the minimum width
of 0.2 um, everything else as released. The tree builder then gave a later partition tree, and
scan_clk reached the partition's latest register at 2.800 ns and the top's at 2.686 ns (skew
0.659 ns, over 0.5 ns), with sign-off setup +0.174 ns at the partition and +0.152 ns at the top.
It was not taken.

Crosstalk
---------

``make check-crosstalk`` on the release layouts (420 s). Recovery and removal under the bound pass.
The misses, flat unless a level is named::

   setup -1.024 ns on clk_dsp, -0.197 ns on clk_bf (func, slow); top alone -1.097 ns
   hold -0.304 ns (slow) and -0.167 ns (fast) on clk_dsp, -0.020 ns on clk_bf (fast)
   clk_dsp insertion 3.016 ns at top registers against 3.0 ns
   skew: clk_dsp 0.988, clk_bf 0.800, scan_clk 0.985 ns (partition alone 0.519 ns)
   scan_clk insertion 2.886 ns at partition and 3.048 ns at top registers against 2.7 ns
   partition alone: setup -0.274 ns on clk_dsp, -0.149 ns on the gates' enables, hold -0.054 ns
   glitch: 2 of 43 partition trunk nets (worst clock_gate_feed_3, 22.8%), 5 of 174 top clock
   trunk nets (worst clknet_7_0_0__1131_, 25.1%) and 1 of 93 top reset trunk nets (22.8%)

Most figures are worse than in 1.5 (flat setup -0.460 ns, clk_dsp skew 0.849 ns); hold at fast
(-0.167 against -0.182 ns) and the number of nets over the glitch threshold (8 against 9) are
better. The layouts of both levels changed, and no layout change against the bound was made in
this release.

Beamformer inputs
-----------------

``make input-hold-report``: 67 ``bf_`` ports, 134 nets in their fan-out, 0 hold cells, worst setup
+1.496 ns at the falling-edge capture registers.

Power
-----

The partition draws 31.605 mW (1.5: 31.655 mW). The top's own cells take 25.004 mW against
24.206 mW: registers +0.586 mW (the dealer +0.310 mW, its four stages +0.25 mW with their skid
registers, the front end +0.04 mW), clock tree +0.106 mW, repair buffers +0.071 mW. The tables
by class and by unit are in ``029-area-1.6-vdp_partition.rst`` and ``029-area-1.6-vdp_top.rst``
(generated by ``make area-report``).

The worst paths of every level, mode and corner on nominal wires follow, generated from the
sign-off's reports and the flat check.

.. include:: 029-release-1.6-worst-paths.inc

What failed or was not checked
------------------------------

* scan_clk at the partition's latest register, 2.721 ns against 2.7 ns, and at the top's, 2.650 ns,
  less than the 50 ps to keep under the limit.
* Every timing target under the crosstalk bound but recovery and removal, and the glitch target on
  eight nets.
* ``make unit-gaps`` runs at 32 points. At 64 points its single cases pass; its sweep was run only
  by hand, and emissions closer together than the partitions read overflow with or without a stop.
* The lane's margin between taking Kz and Kx and the partition's next gate start (11 edges at 32
  points) has no assertion.
* ``make bench-64`` on ``762ae58`` fails as in 1.3 to 1.5: workload 34 errors (records at 242
  cycles against the bench's 145 + 1), stop-restart 6 (four such records, and the frozen time per
  emission 5,229 and 4,962 ns against the bench's 4,800 ns), and the stop-edges run 7 (6 records
  of partition 3 lost at 59 high cycles in every 106, below the 64-point duty, which
  ``RECORD_DROPS`` then counts beside the 10 of the run's case below the duty), since the locked
  bench holds 64-point runs to its 32-point figures.
