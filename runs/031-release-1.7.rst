Release 1.7: clock and reset layout under the crosstalk bound (second layout and release run)
=============================================================================================

Release 1.7 changes the layout of both levels and nothing else: the RTL, the constraints and the
testbench are those of 1.6 (commit ``762ae58``). Its purpose is to bring every figure of the
crosstalk check (specification, section Signal integrity) back to release 1.5's values or better
while keeping every nominal figure of 1.6. The first layout of 1.7 (record 030, commit ``ec9ea5f``)
met the crosstalk figures but made scan_clk's insertion and skew on the sign-off's extraction much
worse, and was not taken. This record gives the causes of that, the trials of a second layout,
judged this time by the project's clock-tree check on the sign-off's extraction as well as by the
crosstalk check and sign-off slack, and the release run of the layout scripts of commits ``ebdda77``
and ``c8275d2``.

"1.5" is the release run of ``4235d13`` (record 028), "1.6" that of ``762ae58`` (record 029), "1.7a"
the release run of ``ec9ea5f`` (record 030). Figures of the crosstalk check are from ``make
check-crosstalk`` (flat over both levels unless a level is named, class bound on the clock and reset
nets, slow corner for setup, skew and insertion). Figures of the clock-tree check are from ``make
check-clock-tree`` on the sign-off's extraction (``signoff run --only
parasitics,slack,clocks,electrical`` at each level), latest late, derated arrival at the slow
corner in shift.

Why 1.7a's scan_clk was late
----------------------------

Read from 1.6's and 1.7a's release layouts with flat sessions of ``scripts/flat_timing.tcl`` on the
sign-off's extraction (shift, slow), with the latest and earliest registers of each partition
instance and of the top and their clock paths listed; these sessions and their reports are not kept
in the tree.

* **The partitions arrived unevenly.** In 1.6 the four partitions' earliest registers lay within
  17 ps of each other (2.443 to 2.460 ns); in 1.7a partitions 2 and 3 came 0.10 to 0.13 ns after 0
  and 1 (2.579 and 2.542 ns against 2.446 and 2.442 ns). The top's feed from the eastern branch
  buffer ``clock_trunk_east_1`` to the pins of partitions 2 and 3 was routed 1,890 um long for a
  half perimeter of 1,068 um (1.6: 1,308 um): once the trunks' rule kept neighbours 0.7 um away,
  the router took it 0.36 mm north of the band above the partitions, where the western feed runs
  straight; what filled the band in the east was not read. Its 0.300 pF (1.6: 0.213 pF) slowed the
  branch buffer and the partition's first trunk buffer by about 0.13 ns.
* **The partition's own tree was 0.09 ns later.** Alone, on the sign-off's extraction, the
  partition's latest register lay 1.550 ns after its pin against 1.459 ns in 1.6. The placement of
  both was the same; the tree builder moves the clock gates as it builds the gated trees, and with
  the strong cell list it put ``u_read_sequencer.u_start_gate`` 586 um from where 1.6's tree had it.
  Its gate feed ``clock_gate_feed_1`` grew from 1,249 to 2,020 um, and the gate, a
  ``sg13g2_slgcp_1``, now drove a ``sg13g2_buf_16``: from the feed buffer to the gate's output
  took 0.429 ns against 0.260 ns.
* **The top's roots.** ``-root_buf sg13g2_buf_16`` put a buf_16 behind the processing clock gate, a
  ``sg13g2_slgcp_1``, whose delay rose from 0.183 to 0.246 ns: every clk_dsp and scan_clk register
  of both levels came 0.06 ns later.
* **The top's earliest and latest registers.** The earliest were clk_apb registers behind the
  status capture gates (2.125 ns; 1.6: 2.278 ns), the latest the gate FIFO's rows on clk_bf
  (2.727 ns; 1.6: 2.425 ns), whose scan_clk branch ran to the clk_bf root mux, moved next to the
  clk_bf pin at the die's north-west corner, through a repair buffer and a first delay cell on
  long wires (0.356 and 0.274 ns).

Trials
------

Each trial rebuilt both levels from synthesis in a clone of its own with ``make top-abstract`` on 7
threads, then ran ``make check-crosstalk``, ``signoff run --only parasitics,slack,clocks,electrical``
at each level and ``make check-clock-tree``. Trials M to Q started from 1.7a's layout scripts
(commit ``ec9ea5f``); M and O share one partition, and N and P to W another.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Trial
     - Change
   * - M
     - 1.7a with the partition's tree of 1.6 (inverters of 4 to 16, buffers of 8 and 16) and the
       top's clock leaves at the default spacing; the partition's leaves still spaced 0.42 um
   * - N
     - M with the partition's clock leaves at the default spacing too
   * - O
     - M without the clk_bf mux move, and the clk_apb scan delay chain rounded up
   * - P
     - N with the top's feeds from the trunk's root to the partitions' pins at 0.42 um (rule
       ``CLOCK_FEED``)
   * - Q
     - P without the clk_bf mux move, and the clk_apb scan delay chain rounded up
   * - R
     - P with a branch buffer for each partition pin (two ``buf_16`` on one input at each branch
       point)
   * - S
     - R without ``-root_buf``
   * - T
     - N with a branch buffer for each partition pin
   * - U
     - S without the clk_bf mux move (commits ``ebdda77`` and ``c8275d2``)
   * - V
     - U with the clk_apb scan delay chain rounded up: the chain kept its length and V's layouts
       are U's
   * - W
     - V with the clk_bf scan delay chain aimed at its partners' mean instead of 0.1 ns after it

Crosstalk check, class bound (ns; glitch as nets over 20% and the worst net's bound in %), from each
trial's report; V equals U. These figures were read from each report by an analysis script
outside the tree and typed in here, since the reports of most trials were not kept; the table of
the release run below is generated.

========================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Figure                    1.5     1.6     M       N       O       P       Q       R       S       T       U       W
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
setup, clk_dsp, flat      -0.460  -1.024  -0.148  -0.074  -0.513  -0.141  -0.135  -0.133  -0.120  -0.088  -0.177  -0.148
setup, top alone          -0.534  -1.097  -0.181  +0.420  -0.513  +0.314  +0.156  +0.195  +0.215  +0.163  -0.023  +0.158
setup, partition alone    -0.001  -0.274  +0.047  +0.012  +0.047  +0.012  +0.012  +0.012  +0.012  +0.012  +0.012  +0.012
setup, clk_bf             +0.252  -0.197  +0.287  +0.267  +0.076  +0.444  +0.430  +0.407  +0.605  +0.613  +0.173  +0.330
hold, slow                -0.299  -0.304  +0.062  +0.069  +0.097  +0.072  +0.076  +0.074  +0.050  +0.091  +0.071  +0.078
hold, fast                -0.182  -0.167  -0.015  -0.006  -0.012  -0.012  -0.004  -0.012  -0.011  -0.003  -0.014  -0.017
clk_dsp skew              0.849   0.988   0.700   0.587   0.693   0.619   0.626   0.575   0.532   0.590   0.583   0.572
clk_bf skew               0.583   0.800   0.318   0.239   0.267   0.271   0.274   0.290   0.340   0.291   0.570   0.569
scan_clk skew             0.911   0.985   0.755   0.707   0.739   0.723   0.741   0.648   0.570   0.682   0.568   0.614
scan_clk ins., partition  2.780   2.886   2.701   2.762   2.691   2.790   2.769   2.714   2.601   2.724   2.665   2.696
scan_clk ins., top        2.910   3.048   2.805   2.605   2.789   2.678   2.607   2.632   2.597   2.608   2.609   2.608
clk_dsp ins., top         2.830   3.016   2.796   2.539   2.793   2.607   2.581   2.589   2.551   2.573   2.581   2.547
glitch: nets over 20%     9       8       1       0       0       0       1       1       0       1       1       1
glitch: worst net, %      29.3    25.1    20.8    -       -       -       23.9    22.8    -       21.8    24.9    23.6
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Clock-tree check on the sign-off's extraction (scan_clk in shift, slow; ns) and sign-off slack in
func (setup at slow, hold at fast; ns):

==================================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Figure                              1.6      1.7a     M        N        O        P        Q        R        S        T        U        W
==================================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
scan_clk, partition (limit 2.7)     2.721    2.909    2.803    2.815    2.808    2.833    2.799    2.741    2.630    2.774    2.679    2.724
scan_clk, top (limit 2.7)           2.650    2.727    2.705    2.589    2.703    2.617    2.687    2.623    2.716    2.562    2.652    2.577
scan_clk skew (limit 0.5)           0.410    0.719    0.681    0.560    0.595    0.582    0.560    0.532    0.544    0.573    0.391    0.421
partition setup                     +0.405   +0.202   +0.341   +0.379   +0.341   +0.379   +0.379   +0.379   +0.379   +0.379   +0.379   +0.379
partition hold                      +0.055   +0.041   +0.073   +0.073   +0.073   +0.073   +0.073   +0.073   +0.073   +0.073   +0.073   +0.073
top setup                           +0.274   +0.220   +0.469   +0.443   -0.175   +0.633   +0.568   +0.637   +0.694   +0.591   +0.623   +0.724
top hold                            +0.081   +0.025   +0.029   +0.066   +0.035   +0.010   -0.127   -0.106   -0.091   -0.028   +0.032   +0.029
==================================  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

The partition alone, on the sign-off's extraction, put its latest register 1.440 ns after its pin in
M and O and 1.426 ns in N and P to W (1.6: 1.459 ns, 1.7a: 1.550 ns).

What the trials show:

* **The partition's tree of 1.6 with spaced trunks** (M, N) restores the gate feeds of 1.6 (the same
  half perimeters, 1,212 to 1,731 um) and keeps the partition's setup under the bound at +0.012 ns
  (1.5: -0.001 ns; 1.7a: +0.028 ns). Its sign-off setup is +0.379 ns against 1.6's +0.405 ns, on
  the same path (``u_transform.g_points32.u_stage1.line1[1][0]``).
* **Spaced clock leaves** in the partition (M against N) gave its setup under the bound +0.047
  against +0.012 ns and cost 14 ps of its own insertion; both meet 1.5's figure, and no level spaces
  its clock leaves now.
* **The eastern feed.** In M and N the eastern branch buffer's feed still ran 1,920 um; with the
  feeds at 0.42 um (P) it ran 1,318 um, but one buffer on both eastern wires (0.251 pF) still left
  partitions 2 and 3 0.11 ns after 0 and 1. A buffer for each pin (R) brought the four partitions'
  latest registers within 21 ps (2.720 to 2.741 ns).
* **No buffer forced at the roots** (S) took the partitions' latest register 0.11 ns earlier
  (2.741 to 2.630 ns). The crosstalk figures stayed at 1.5's or better: the strong cell list, not
  the root buffer, carries them.
* **The clk_bf mux.** With the root buffer gone the mux stayed next to the clk_bf pin in S, and the
  scan_clk branch to it ran 1,752 um from the scan_clk pin with no buffer: the sign-off's extraction
  gave that wire 2,673 ohm in all its segments, and the top's shift hold at fast failed by
  0.091 ns on ``u_apb_registers.u_bf_settings.held[1]`` to ``destination_data[1]``, a path that the
  hold ECO, on the layout tool's own extraction, read over its 0.1 ns margin. Without the move (U)
  the mux stands where placement leaves it, and hold passes.
* **The top stays chaotic.** Q, R and T, which differ from passing trials only in the top's
  scripts, missed top hold at sign-off by 0.028 to 0.127 ns; their paths were not read. O missed
  top setup by 0.175 ns. W, which changes only the clk_bf scan delay chain's aim, moved the
  partitions' latest register by +0.045 ns and the top's by -0.075 ns, through the whole top's
  layout and not only through the chain.

U meets every figure of the crosstalk check at 1.5's or better and the glitch count and worst net
at 1.6's or better, and of the clock-tree figures it puts the partitions' latest register under
1.6's and the skew under 1.6's. Its top scan_clk insertion, 2.652 ns, is 2 ps later than 1.6's,
under the 2.7 ns limit and, as in 1.6, short of the 50 ps to keep. Its layout scripts were
committed as ``ebdda77`` (partition and common rules) and ``c8275d2`` (top), and the release run
below was made of ``c8275d2``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` from a clean clone of ``c8275d2`` with the
locked files beside it and an empty HOME, on 7 threads as the trials. Its final netlists of both
levels and the top's final DEF equal trial U's, and its crosstalk report equals U's but for the
paths of its files.
``signoff run --release`` ran afterwards on each level with its own ``--out``. The run took 125 min
and ended with status 2, from the clock-tree and crosstalk checks alone.

======================================  ======================================  ======================================
Item                                    vdp_partition                           vdp_top
======================================  ======================================  ======================================
``--record``                            SIGNOFF PASS, 29 checks, ``lock``       SIGNOFF PASS, 30 checks, ``lock``
                                        passed (DRC 999 s, LVS 661 s)           passed (DRC 2,346 s, LVS 859 s)
``--release`` (own ``--out``)           SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 31 checks
setup / hold, slow / fast, func         +0.379 / +0.073 ns (1.6: +0.405 /       +0.623 / +0.032 ns (1.6: +0.274 /
                                        +0.055)                                 +0.081)
setup, shift, slow                      +18.524 ns                              +1.844 ns
recovery at slow / removal at fast      +1.389 / +0.296 ns                      +4.029 / +0.273 ns (func), +0.1996 ns
                                                                                (shift)
power, workload, typical                31.599 mW (1.6: 31.605)                 152.477 mW with four partitions
                                                                                (1.6: 151.425)
IR drop                                 0.079% (0.945 mV)                       0.037% (0.440 mV)
cells (sign-off's size check)           28,488 (1.6: 28,488)                    30,064 (1.6: 30,064)
standard-cell area                      541,219 um2 (1.6: 540,533)              950,272 um2 (1.6: 949,833)
======================================  ======================================  ======================================

The top's worst setup is on the ``spectrum_data`` registers from ``spectrum_ready`` (+0.623 ns
against the 0.25 ns target). The top's removal in shift at the fast corner, from ``rst_n`` to
``u_clock_reset.u_bf_reset.first``, is 0.4 ps under the 0.2 ns floor at the top's own sign-off:
the capture clock, scan_clk through the clk_bf branch and its delay chain, reaches that
synchronizer at 1.079 ns at the fast corner. In 1.6 the worst removal in shift was +0.288 ns, at
``u_clock_reset.u_apb_por_reset.first``. The flat check, which judges the floors, reads
+0.253 ns for the class of ``rst_n`` to the top's registers in shift. ``runs/signoff.csv`` is from
this run. The stop-restart figures and the stop-edges run of the locked bench equal 1.6's.

Project checks
--------------

``make checks`` and ``make handoff-checks`` ran in the record run with ``make -k``:

==============================================  ==========================================
Check                                           Result on the release run's layouts
==============================================  ==========================================
four-state reset, RTL and netlists              PASS
scan shift, 4 partition and 22 top chains       PASS
flat timing, Liberty 0.1.4                      PASS in timing: func setup +0.379, hold
                                                +0.032 ns; shift setup +1.781, hold
                                                +0.032 ns
flat timing, Liberty 0.1.3                      PASS: func setup +0.693, hold +0.054 ns
clock trees                                     **FAIL**: scan_clk 2.679 ns at partition
                                                flops and 2.652 ns at top flops, each less
                                                than 50 ps under 2.7 ns
crosstalk                                       **FAIL**, 10 reasons (below)
utilization and channels                        PASS: 51.26%, 29.76 um
stop-restart figures, IR sources                PASS (the bench's 14 stop-restart figures;
                                                both sources files match the layouts)
hand-off checks                                 PASS: hand-off SDC equal to the project's
                                                in both modes at both levels, both abstracts
                                                equal their layouts, both GDS inside their
                                                outlines, the top's Liberty within its
                                                tolerance of flat timing at three corners
==============================================  ==========================================

The clock-tree check's scan_clk lines at the slow corner::

   scan_clk partition  15676     2.236     2.516     2.679     2.700  insertion met with less than 50 ps to spare, FAIL
   scan_clk top         9429     2.125     2.501     2.652     2.700  insertion met with less than 50 ps to spare, FAIL
   scan_clk both       25105     2.125     2.516         -     0.500  skew 0.391 met

clk_dsp reaches partition and top flops at 2.640 and 2.489 ns (skew 0.311 ns; 1.6: 2.681, 2.610
and 0.386 ns), clk_bf at 2.023 ns (skew 0.247 ns; 1.6: 1.936 and 0.146 ns) and clk_apb at
1.037 ns. The four partitions' latest registers lie at 2.638 to 2.679 ns, the western pair about
0.04 ns before the eastern. The top's latest register is ``u_bf_frontend.gate[6]`` on the clk_bf branch,
whose scan_clk delay chain aims 0.1 ns after its clk_dsp partners; its earliest are the clk_apb
status captures ``u_apb_registers.u_bf_status.destination_data``.

Crosstalk
---------

``make check-crosstalk`` on the release layouts, generated by ``scripts/crosstalk_table.py`` from the
reports of the release runs of 1.5 (the rebuild of ``136bc9f``, which gives its figures; record
030), 1.6 and this run (``scripts/crosstalk_table.py 1.5=... 1.6=... 'release run of
c8275d2'=...``). The last three rows are the check's own nominal sessions (coupling as ground), not
the clock-tree check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
     - release run of c8275d2
   * - setup, clk_dsp, flat
     - \-0.460
     - \-1.024
     - \-0.177
   * - setup, clk_dsp, top alone
     - \-0.534
     - \-1.097
     - \-0.023
   * - setup, clk_dsp, partition alone
     - \-0.001
     - \-0.274
     - 0.012
   * - setup, clk_bf
     - 0.252
     - \-0.197
     - 0.173
   * - hold, slow
     - \-0.299
     - \-0.304
     - 0.071
   * - hold, fast
     - \-0.182
     - \-0.167
     - \-0.014
   * - hold, clk_bf, fast
     - 0.033
     - \-0.020
     - 0.037
   * - clk_dsp skew
     - 0.849
     - 0.988
     - 0.583
   * - clk_bf skew
     - 0.583
     - 0.800
     - 0.570
   * - scan_clk skew
     - 0.911
     - 0.985
     - 0.568
   * - scan_clk insertion, partition
     - 2.780
     - 2.886
     - 2.665
   * - scan_clk insertion, top
     - 2.910
     - 3.048
     - 2.609
   * - clk_dsp insertion, top
     - 2.830
     - 3.016
     - 2.581
   * - glitch: nets over 20%
     - 9
     - 8
     - 1
   * - glitch: worst net, %
     - 29.3
     - 25.1
     - 24.9
   * - nominal scan_clk, partition
     - 2.556
     - 2.512
     - 2.459
   * - nominal scan_clk, top
     - 2.523
     - 2.605
     - 2.455
   * - nominal scan_clk skew
     - 0.280
     - 0.306
     - 0.209

What decides each figure, from the release run's report (slow corner, func, unless named):

* **flat setup -0.177 ns**: ``u_partition2/u_transform.g_points32.u_stage1.line3[0][10]`` (timer
  slack +0.247 ns) against the capture clock's largest spread, 0.424 ns at
  ``u_partition2/u_transform.g_points32.u_stage1.line1[0][24]`` (1.6: 0.862 ns at
  ``u_lane2.address_last``).
* **top alone -0.023 ns**: ``u_output_queue.spectrum_data[10]`` (timer +0.381 ns) against a
  spread of 0.404 ns at ``u_dealer.head_data[12]``.
* **partition alone +0.012 ns**: ``u_transform.g_points32.u_stage1.line3[0][10]``, spread
  0.235 ns at ``line1[0][24]``.
* **clk_bf setup +0.173 ns**: ``u_gate_fifo.g_row[2].word[12]``, spread 0.514 ns at
  ``u_bf_frontend.gate[6]``.
* **hold -0.014 ns at fast** (func and shift, flat and top alone): ``u_lane3.g_half[1].z[0]/SCD``;
  at slow +0.071 ns at ``u_lane3.beat_data[40]/SCD``.
* **clk_dsp skew 0.583 ns**: latest ``u_partition2/u_corner_turn.g_entry[0].stored[47]``, earliest
  ``u_partition1/u_transform.g_points32.u_stage1.line2[0][7]``.
* **clk_bf skew 0.570 ns**: latest ``u_bf_frontend.sum[1][7]``, earliest
  ``u_bf_frontend.fifo_overflows[7]`` (nominal 0.108 ns).
* **scan_clk skew 0.568 ns and insertion 2.665 / 2.609 ns**: latest
  ``u_partition2/u_corner_turn.g_entry[0].stored[47]`` and, at the top,
  ``u_dealer_stage3.sample_data[30]``, which also sets clk_dsp's top insertion (2.581 ns).
* **glitch**: one net, ``clk_bf`` itself, the port's wire at the top (43.3 fF of coupling, 24.9%
  with its holding driver; 1.6: 24.2%). Every partition net stays under the threshold.

Recovery and removal under the bound are met: the least are +1.039 ns of recovery (partition
alone, slow) and +0.109 ns of removal (flat, shift, fast; 1.6: +0.690 and +0.024 ns).

Beamformer inputs
-----------------

``make input-hold-report``: 67 ``bf_`` ports, 134 nets in their fan-out, 0 hold cells, worst setup
+1.421 ns at the falling-edge capture registers (1.6: +1.496 ns).

Power and area
--------------

The partition draws 31.599 mW (1.6: 31.605 mW) and the top's own cells 26.08 mW (1.6: 25.00 mW);
the top's clock tree takes 8.60 mW against 7.52 mW. The tables by class and by unit are in
``031-area-1.7-vdp_partition.rst`` and ``031-area-1.7-vdp_top.rst`` (generated by ``make
area-report``; ``scripts/area_power.py`` needed a rule for the new branch buffers, commit
``478ddb4``).

The worst paths of every level, mode and corner on nominal wires follow, generated from the
sign-off's reports and the flat check.

.. include:: 031-release-1.7-worst-paths.inc

What failed or was not checked
------------------------------

* The clock-tree check: scan_clk 2.679 ns at the partition's latest register and 2.652 ns at the
  top's, each less than the 50 ps to keep under 2.7 ns. The top's figure is 2 ps later than 1.6's.
* The crosstalk check, on its 10 reasons above; every figure is at 1.5's or better, but flat setup,
  the top's setup alone, hold at fast, clk_bf and scan_clk skew and one glitch net still miss.
* Nominal figures of 1.6 that moved the wrong way: partition setup (+0.379 against +0.405 ns), top
  hold (+0.032 against +0.081 ns), the top's scan_clk insertion (+2 ps), clk_bf skew (0.247
  against 0.146 ns), the top's power (+1.05 mW), partition utilization (51.26% against 51.19%) and
  the top's own removal in shift at fast, now 0.4 ps under the 0.2 ns floor at the top's sign-off.
* Not run on the release layouts: ``make bench-64`` (the RTL is 1.6's; record 029 gives its
  misses) and ``make port-timing`` (RTL only).
* The top's layout remains chaotic: trials that differ only in the top's scripts missed hold at
  sign-off by up to 0.127 ns (Q, R, S, T), which the hold ECO, on the layout tool's extraction, did
  not see; only S's path was read.
