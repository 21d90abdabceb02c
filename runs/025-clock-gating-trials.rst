Release 1.4: clock gating trials
==================================

Release 1.4 gates register groups by their load conditions (specification, section Clock gating).
This record holds the runs that decided the RTL and the partition's clock tree, and the first,
failed release run. The release run of 1.4 and its figures are in record 026.

Every trial below was built from the working tree in ``build/flow/<level>/<trial>`` with
``make ... RUN=<trial>``, and its sign-off items ran with ``signoff run ... --only`` into a folder
of its own. Trials g1 to g16 carry the gated partition RTL of commit ``8d07dd9`` (g3 also an
earlier state of the top's gates). Trials g17 and g18 differ from the commits only as the rows
say, and g19 is the content of ``e359ddc`` built in the working folder, not from a clean clone.

Register activity and estimate
------------------------------

``make register-activity`` on a clean clone of ``ffc1159`` (release 1.3) wrote runs/024 in 43 s
(elaboration 11 s, workload run 32 s, BENCH PASS). On the gated RTL the same target passed too,
and every gated group's gated edges equal its root edges less the edges with the gate's enable
false. The tool fails when the run does not end in BENCH PASS (a run with ``+test=no_such_test``
ended ``cannot finish: the workload run ended with exit code 0 and BENCH FAIL``) and when a
group's count line is missing.

``scripts/gating_estimate.py`` gives 5.29 mW for the partition's 12 gates and 9.94 mW for the
top's 38, from the 1.3 sign-off's per-instance power of a rebuild of ``ffc1159`` (partition
39.096 mW and top 35.354 mW, both equal to the 1.3 record). Given the activity table as
reStructuredText instead of its TSV it stopped with ``gating_estimate: FAIL: 'level'``.

Assertions on a narrowed enable
-------------------------------

Each of the two kinds of assertion was run once on a copy of the gated RTL with a load condition
dropped from one gate's enable, through ``signoff run signoff/vdp_partition.toml --only bench``.
Every one of the twelve runs failed on the assertion, and the first lines of the workload run
were::

   result_enable = centroid_done && centroid_sideband      (the centroid of s+ dropped)
   [4342000] %Error: vdp_partition.sv:283: Assertion failed in vdp_tb.dut.u_partition0.result_gated:
   vdp_partition: a centroid found the result clock gate closed

   capture_enable = capture_q && address_q[0]              (reads at odd addresses dropped)
   [3842000] %Error: vdp_corner_bank.sv:78: Assertion failed in
   vdp_tb.dut.u_partition0.u_corner_turn.u_bank0.capture_gated: vdp_corner_bank: read data
   arrived while the capture gate was closed

With the enables as committed, the partition's and the top's bench (15 and 18 items) and the
unit benches pass.

The partition's clock tree
--------------------------

The first layout with the twelve new gates (g1) met the power target at once, 33.197 mW at the
sign-off's power check against 39.096 mW in 1.3, but its tree was 0.23 ns later than 1.3's. The
layout tool hangs a gate from a leaf of its tree, at 0.9 to 1.2 ns, and builds the gate's subtree
below it, so gated registers arrived at 1.6 to 1.8 ns, and the tool then delayed every other
register to match. Flat, with the top of that time (g3), scan_clk reached 2.941 ns at partition
flops, 2.750 ns at top flops and 0.669 ns of skew, all over their limits.

The figures in the table are the layout tool's estimate after the tree at the slow corner, as
``report_clock_latency`` and the arrival at each gate's registers give them.

========  ================================================================  ============  =============
Trial     Partition tree                                                    Gate pins     Latest reg.
========  ================================================================  ============  =============
1.3       six transform gates, hung by the tool                             0.68, 0.89    1.549 ns
g1        18 gates hung by the tool from its leaves                         0.91 to 1.23  1.780 ns
g2        as g1, buffers only (no inverters)                                -             1.851 ns
g4        as g1, gate copies allowed                                        as g1         1.780 ns
g5        feed buffer and branch buffers from the trunk, gated nets listed  0.79 to 1.00  2.057 ns
g6, g7    as g1 and g5 with 250 um between tree cells                       -             2.548, 2.363
g8, g9    as g5 and g1, no tree waits for another                           as g5, g1     2.057, 1.780
g10       as g5, the tool builds every net                                  0.98 to 1.17  1.756 ns
g12       three feed buffers, eight gates each, no branch level             0.69 to 0.83  1.805 ns
g13       as g12, gated nets listed                                         0.51 to 0.75  1.750 ns
g16       as g12, the trunk's nets kept as built                            0.53 to 0.73  1.575 ns
========  ================================================================  ============  =============

In g5 and g13 the gated nets were built as separate trees, and a gate whose registers spread
along the north edge (the queue entries, 76 flops each) got a chain of six buffers below it. In g12
the tool re-buffered the net in front of the last trunk buffer, since the feed buffers had given
it four loads, and one of its tree branches took 0.44 ns in a single stage. g16 keeps the trunk's
nets as built: the gates arrive with the tree's first level, every gated group ends at 1.37 to
1.58 ns, and the latest register is 26 ps later than 1.3's. Longer distances between tree cells
(g6, g7) and gate copies (g4, no copy was made) did not help, and the buffer-only tree of g2 was
71 ps later than g1, so the partition keeps its inverters.

Both levels (g17)
-----------------

g17 built both levels with g16's tree and the top's first 33 gates. The flat clock-tree check
(``make check-clock-tree``) on each level's sign-off extraction::

   clk_dsp  partition  15548     1.989     2.373     2.529     5.000  insertion met
   clk_dsp  top         7260     2.189     2.393     2.548     3.000  insertion met
   clk_dsp  both       22808     1.989     2.393         -     0.700  skew 0.404 met
   clk_bf   top         1373     1.354     1.468     1.584     2.700  insertion met
   clk_apb  top          243     0.955     0.987     1.057     2.700  insertion met
   scan_clk partition  15548     2.037     2.420     2.581     2.700  insertion met
   scan_clk top         8876     2.115     2.441     2.600     2.700  insertion met
   scan_clk both       24424     2.037     2.441         -     0.500  skew 0.404 met

These figures are too early, because the feed nets had no parasitics (first fault below), so the
gated registers came without the feed wires' delay. Two faults showed at the partition's
sign-off:

* The feed nets had no parasitics in the sign-off's extraction (``3 of 35029 loaded nets have no
  or partial parasitics``: ``clock_gate_feed_0`` to ``_2``), because each was named like its
  buffer, as the reset nets were in 1.1. The gated clocks then came early in the sign-off's timing,
  and hold into the SRAMs' data pins missed at the fast corner (-0.049 ns,
  ``u_corner_turn.write_data_q[31]`` to ``u_bank1`` ``A_DIN[31]``). The buffers are now named
  ``clock_gate_feed_buffer_N``.
* Setup fell to +0.089 ns at the slow corner, on the read path from the SRAMs into the bank capture
  registers, which now arrive about 0.15 ns earlier behind their gates. The SRAM clock schedule,
  which climbs each SRAM's clock pin two levels up the tree, stopped at the first inverter and
  moved nothing. It now climbs through pairs of inverters, which keep the clock's polarity.

The flat check's new gating lines (slow corner, then fast)::

   gating    top gates              setup     1.898  570 of  570 u_dealer_stage0.u_data_gate.u_gate/GATE
   gating    partition gates        setup     1.451   72 of   72 u_partition0/u_read_sequencer.u_start_gate.u_gate/GATE
   gating    top gates              hold      0.336  570 of  570 u_lane2.u_buffer...g_row[1].u_clock_gate.u_gate/GATE
   gating    partition gates        hold      0.415   72 of   72 u_partition1/u_corner_turn.u_bank3.u_capture_gate.u_gate/GATE

Partition after the two fixes (g18)
-----------------------------------

``signoff run signoff/vdp_partition.toml --only parasitics,slack,clocks,power`` on g18: PASS in
all four. Power 31.634 mW (target 35.0 mW; 1.3: 39.096 mW), setup +0.263 ns, hold +0.057 ns, all
42 slack items and 10 clock items met. The SRAM clocks climbed two inverter pairs.

g19 is the content of ``e359ddc`` (the top's 38 gates), built in the working folder. Its partition
equals g18 (the same figures), and the top's sign-off items ``parasitics``, ``slack`` and
``clocks`` passed (setup +0.529 ns, hold +0.091 ns). Its flat clock-tree check, now with the feed
nets extracted, missed in ``shift``::

   clk_dsp  partition  15548     2.221     2.489     2.647     5.000  insertion met
   clk_dsp  top         7260     2.195     2.499     2.676     3.000  insertion met
   clk_dsp  both       22808     2.195     2.499         -     0.700  skew 0.304 met
   scan_clk partition  15548     2.248     2.517     2.678     2.700  insertion met with less than 50 ps to spare, FAIL
   scan_clk top         8876     2.135     2.527     2.707     2.700  insertion MISSED
   scan_clk both       24424     2.135     2.527         -     0.500  skew 0.392 met

The SRAM clock schedule of g18 had climbed two pairs of inverters, and the layout tool's estimate of
the partition's latest register moved from 1.575 ns (g16, g17) to 1.678 ns, since the SRAMs' clock
pins loaded a net high in the tree. The top's tree follows the partition's latency in its view, so
its registers came later too. With one pair (g21, ``SRAM_CLOCK_LEVELS = 1``) the estimate is
1.575 ns again and the SRAMs still clock 0.47 ns before the rest of the partition; with none (g20)
it is 1.575 ns as well. The committed setting is one pair.

Partition with one pair of inverters (g21)
------------------------------------------

g21 is g18 with the SRAM clocks climbing one pair of inverters (``SRAM_CLOCK_LEVELS = 1``, the
committed setting). ``signoff run signoff/vdp_partition.toml --only parasitics,slack,clocks,power``
passed in all four: power 31.687 mW, setup +0.317 ns (func, slow), hold +0.052 ns (fast),
recovery +1.375 ns (slow), removal +0.244 ns (fast).

Each gate's saving, measured as the 1.3 power of its registers less their g21 power and the gate's
own, against the plan's estimate (``scripts/gating_estimate.py --after``). The measured column
leaves out the clock tree, whose leaves behind the gates stop too: the partition as a whole fell by
7.41 mW, from 39.096 to 31.687 mW.

   =========================================  =====  ==========  ==============  =============  ==============  =========  =============
   Gate                                       Flops  Closed (%)  Flops 1.3 (mW)  Estimate (mW)  Flops 1.4 (mW)  Gate (mW)  Measured (mW)
   =========================================  =====  ==========  ==============  =============  ==============  =========  =============
   ``u_read_sequencer.u_history_gate``        224    98.6        0.954           1.190          0.025           0.002      0.927        
   ``u_read_sequencer.u_start_gate``          68     98.6        0.305           0.376          0.007           0.002      0.296        
   ``u_corner_turn.g_entry[0].u_entry_gate``  76     98.6        0.308           0.389          0.006           0.002      0.300        
   ``u_corner_turn.g_entry[1].u_entry_gate``  76     98.6        0.310           0.390          0.006           0.002      0.302        
   ``u_corner_turn.u_write_data_gate``        64     97.1        0.265           0.326          0.019           0.002      0.245        
   ``u_corner_turn.u_bank0.u_capture_gate``   64     86.6        0.324           0.307          0.106           0.003      0.214        
   ``u_corner_turn.u_bank1.u_capture_gate``   64     87.3        0.284           0.308          0.068           0.003      0.212        
   ``u_corner_turn.u_bank2.u_capture_gate``   64     88.0        0.291           0.318          0.068           0.003      0.220        
   ``u_corner_turn.u_bank3.u_capture_gate``   64     88.7        0.311           0.311          0.092           0.003      0.217        
   ``u_centroid_divider.u_divide_gate``       133    80.4        0.673           0.648          0.255           0.003      0.415        
   ``u_gate_tags.u_tags_gate``                80     98.6        0.352           0.436          0.007           0.002      0.342        
   ``u_result_gate``                          53     98.7        0.236           0.291          0.010           0.002      0.224        
   Total                                                                         5.290                                     3.914        
   =========================================  =====  ==========  ==============  =============  ==============  =========  =============

The estimate is above the measured register saving everywhere, by 0.1 to 0.26 mW a gate, since it
also counts a leaf share of the tree and takes the share of cycles with no new value as the closed
share. The bank capture gates save less than estimated because a bank is read in a quarter of a
gate's cycles, so its gate opens in about 22% of the cycles while a gate is processed.

Both levels as committed (g22)
------------------------------

g22 is the content of ``a7530ef``, both levels built in the working folder. The partition equals
g21. The top's ``signoff run ... --only parasitics,slack,clocks,power`` passed in all four: setup
+0.886 ns, hold +0.077 ns, and 23.667 mW for the top's own cells (1.3: 35.354 mW). The partitions'
power was not beside that run, so the top with its four partitions comes to
4 x 31.687 + 23.667 = 150.4 mW by hand (target 175.0 mW, plan 160.7 mW, 1.3 191.7 mW).

The flat clock-tree check, slow corner::

   clk_dsp  partition  15548     2.212     2.508     2.666     5.000  insertion met
   clk_dsp  top         7260     2.117     2.288     2.439     3.000  insertion met
   clk_dsp  both       22808     2.117     2.508         -     0.700  skew 0.392 met
   clk_bf   top         1373     1.356     1.432     1.532     2.700  insertion met
   clk_apb  top          243     1.096     1.135     1.211     2.700  insertion met
   scan_clk partition  15548     2.240     2.536     2.697     2.700  insertion met with less than 50 ps to spare, FAIL
   scan_clk top         8876     2.060     2.315     2.470     2.700  insertion met
   scan_clk both       24424     2.060     2.536         -     0.500  skew 0.477 met

scan_clk misses its 50 ps margin at partition flops (2.697 ns, 3 ps under the limit) and in skew
(0.477 ns, 23 ps under it). The partition's latest registers are gated ones whose flops spread
over the partition: on the partition's own extraction, from its clock pin, the result registers
(driving ports along the north edge) at 1.473 ns, bank 1's capture registers at 1.453 ns, the start
group and the divider at 1.42 ns, while their gates' clock pins arrive at 0.51 to 0.61 ns. The
compact groups end at 1.25 to 1.38 ns.

Each top gate's saving, measured as for the partition (the lanes' 24 gates are left out of this
excerpt; they save 6.19 mW of the total)::

   ================================================================  =====  ==========  ==============  =============  ==============  =========  =============
   Gate                                                              Flops  Closed (%)  Flops 1.3 (mW)  Estimate (mW)  Flops 1.4 (mW)  Gate (mW)  Measured (mW)
   ================================================================  =====  ==========  ==============  =============  ==============  =========  =============
   ``u_dealer.u_head_gate``                                          72     94.2        0.308           0.318          0.050           0.003      0.255        
   ``u_record_counters.u_records_gate``                              16     94.2        0.069           0.072          0.005           0.003      0.061        
   ``u_record_counters.u_drops_gate``                                16     100.0       0.082           0.091          0.000           0.002      0.080        
   ``u_apb_registers.u_dsp_settings.g_capture_gate.u_capture_gate``  49     100.0       0.252           0.277          0.001           0.002      0.249        
   ``u_apb_registers.u_dsp_status.g_held_gate.u_held_gate``          32     97.0        0.150           0.162          0.007           0.002      0.141        
   ``u_apb_registers.u_dsp_settings.g_held_gate.u_held_gate``        49     100.0       0.105           0.130          0.000           0.001      0.104        
   ``u_apb_registers.u_dsp_status.g_capture_gate.u_capture_gate``    32     92.9        0.063           0.074          0.032           0.002      0.029        
   ``u_apb_registers.u_bf_status.g_held_gate.u_held_gate``           32     100.0       0.083           0.099          0.006           0.001      0.076        
   ``u_apb_registers.u_bf_status.g_capture_gate.u_capture_gate``     32     100.0       0.069           0.085          0.035           0.002      0.032        
   ``u_output_queue.u_capture_gate``                                 66     47.5        0.399           0.189          0.240           0.004      0.155        
   ``u_dealer_stage0.u_data_gate``                                   65     94.2        0.289           0.294          0.025           0.002      0.261        
   ``u_dealer_stage1.u_data_gate``                                   65     94.2        0.286           0.292          0.022           0.002      0.261        
   ``u_dealer_stage2.u_data_gate``                                   65     94.2        0.289           0.296          0.024           0.002      0.263        
   ``u_dealer_stage3.u_data_gate``                                   65     94.2        0.281           0.289          0.016           0.002      0.264        
   Total                                                                                                9.941                                     8.425        
   ================================================================  =====  ==========  ==============  =============  ==============  =========  =============

Four feed buffers (g25)
-----------------------

With three feed buffers each drives six gates over long wires. Partition trials with four feed
buffers (g24, at most five gates each) and five (g23, at most four) took the latest register, on
the flow's own extraction from the partition's clock pin, from 1.336 ns (g22) to 1.277 ns and
1.289 ns. g25 builds both levels with four (``GATE_FEED_FANOUT = 5``, commit ``e268b73``), in the
working folder. ``signoff run ... --only parasitics,slack,clocks,power`` passed at both levels:

==========================  ==================  ==================
Item                        vdp_partition       vdp_top
==========================  ==================  ==================
Setup, func, slow           +0.395 ns           +0.409 ns
Hold, fast (func, shift)    +0.039 ns           +0.051 ns
Recovery, slow              +1.352 ns           +4.161 ns
Removal, fast               +0.295 ns           +0.252 ns
Power, workload, typical    32.981 mW           23.811 mW (own cells)
==========================  ==================  ==================

The top with its four partitions comes to 4 x 32.981 + 23.811 = 155.7 mW, summed by hand. The
partition's worst setup path is the one that review finding G4 named, from ``sample_valid`` to the
queue entry gate's enable. The partition takes 1.3 mW more than in g21, and this was not traced.
The measured register savings are 3.915 mW in the partition and 8.405 mW at the top (estimates
5.290 and 9.941 mW).

The flat clock-tree check, slow corner::

   clk_dsp  partition  15548     2.140     2.373     2.539     5.000  insertion met
   clk_dsp  top         7260     2.072     2.279     2.421     3.000  insertion met
   clk_dsp  both       22808     2.072     2.373         -     0.700  skew 0.301 met
   clk_bf   top         1373     1.336     1.408     1.500     2.700  insertion met
   clk_apb  top          243     1.153     1.180     1.258     2.700  insertion met
   scan_clk partition  15548     2.186     2.419     2.590     2.700  insertion met
   scan_clk top         8876     2.085     2.325     2.471     2.700  insertion met
   scan_clk both       24424     2.085     2.419         -     0.500  skew 0.334 met

Every clock keeps at least 50 ps under its limits, scan_clk 60 ps at partition flops. The same
flat sessions (func and shift, slow and fast) passed, with their worst figures::

   clk_dsp   setup         0.409  u_dealer.head_data[17]$_DFF_PN0_/D (setup)
   clk_dsp   hold          0.039  u_partition2/u_centroid_divider.done$_DFF_PN0_/SCD (hold)
   gating    top gates              setup     1.345  575 of  575 u_dealer_stage0.u_data_gate.u_gate/GATE
   gating    partition gates        setup     1.683   72 of   72 u_partition1/u_read_sequencer.u_start_gate.u_gate/GATE
   gating    top gates              hold      0.351  575 of  575 (fast)
   gating    partition gates        hold      0.281   72 of   72 (fast)
   reset     clk_apb power-on synchronizer      recovery    17.859  removal      0.306 (fast)
   worst removal over every class: +0.252 ns (clk_apb synchronizer, fast)

Other project checks on g25, each with ``RUN=g25``, passed: ``check-utilization`` (partition
51.13%, 539,886 um2 of cells over 1,055,885 um2 of rows, against 50.85% in 1.3 and the 52.0%
limit), ``check-channels`` (29.76 um), ``check-scan-partition`` (4 chains), ``check-scan-top``
(22 chains) and ``check-reset-x-netlist``.

``make bench-64`` on the gated RTL (commit ``4f1cc30``) failed in both its runs, and on a clean
clone of ``ffc1159`` (1.3) with exactly the same errors, so the gates change nothing there:

* ``workload``: 34 errors, every one the testbench's record latency check, for example
  ``record gate 0 refresh 0 left 242 clk_dsp cycles after its gate closed, more than 145 + 1``.
  ``refresh_cycles`` is 4,096 and no record is lost or wrong. The check came with release 1.1, and
  ``make bench-64`` had last run on 1.0, so this miss at 64 points was not known; it is not
  resolved.
* ``stop_restart``: 6 errors, the frozen time per emission (5,229 ns against 4,800 ns), the miss
  listed since 1.0.

The first release run, and trial g26
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``509c80c`` (the content of g25)
rebuilt both levels equal to g25 (the same final netlists) and ended the partition's sign-off in
SIGNOFF FAIL on two checks that the trials had not run:

* ``electrical``: ``reset_tree_trunk_-1/X 11 (at most 8)`` at every scene. The reset tree's split
  parts groups whose pins enclose a macro, and gave that trunk buffer ten branch buffers beside the
  next trunk buffer. The reset tree now hangs such branches on a second level of buffers.
* ``gatesim``: 22 of 24 runs, every one from start state 2 (``+verilator+seed+2``), failed with
  ``status counters are not zero after the chip reset`` and ``RECORDS written: register 030 reads
  0000cc44, expected 00000000``. In those runs the top's RTL starts from random values, and the
  clk_dsp reset synchronizer's output started low, so the record counter, behind its closed gate,
  saw neither a falling reset edge nor a clock edge during the reset. Each 1.4 gate in front of
  registers with an asynchronous reset now also opens while that reset is asserted (specification,
  section Clock gating). A new unit bench (``make unit-reset-gates``) holds the reset from time
  zero with random start values; it fails in all eight seeds with the reset terms taken off.

That run was stopped during the top's DRC; the top's other 27 checks had passed by then, with
``gatesim`` 24 of 24, ``lvs`` and ``mutants`` among them.

Trial g26 built both levels with the two fixes in the working folder. Its sign-off items
``electrical``, ``gatesim``, ``bench``, ``parasitics``, ``slack``, ``clocks`` and ``power`` passed
at the partition (31.516 mW, setup +0.391 ns, hold +0.058 ns), but the top's ``slack`` failed::

   fail setup/func/slow_1p08V_125C: -0.039511 ns (at least 0), spectrum_ready to
   u_output_queue.spectrum_data[42]$_DFFE_PP_/D; 6 of 18657 endpoints miss

The path ran through two hold buffers that the flow's hold repair had put on the spectrum_ready
fan-out at global route, one of them an ``sg13g2_buf_1`` driving four loads (75 fF, 0.48 ns edge,
0.43 ns). In g25 the same path had +0.853 ns. The top's ECO now upsizes the flow's hold buffers on
paths short of setup (``ECO_SETUP_MARGIN`` 0.25 ns on its own extraction), a step at a time and only
where every hold path through the buffer keeps its margin. Three variants were tried on the routed
g26 top, each judged by the ECO's extraction after rerouting and then by the sign-off:

==========================================================  =================  =====================
ECO variant                                                 ECO, after route   Sign-off setup (slow)
==========================================================  =================  =====================
none (g26)                                                  +0.032 ns          -0.040 ns
any buffer or inverter on the path, legalized               -0.072 ns          not run
any buffer or inverter that fits in place                   -0.050 ns          not run
hold buffers only, any gain (g26b)                          +0.011 ns          +0.119 ns
hold buffers only, 20 ps or more a step (g26c, committed)   +0.032 ns          +0.119 ns
==========================================================  =================  =====================

Upsizing logic, repair and input buffers read better on the ECO's scenes, whose changed nets lose
their extracted wires, and worse once rerouted. In g26b a hold buffer step that read 9 ps better
took 0.096 ns from a clk_bf path at the sign-off; the committed rule takes only the spectrum_ready
buffer (``hold23199``, ``sg13g2_buf_1`` to ``sg13g2_buf_8``), and the path reads +0.317 ns at the
sign-off. g26c's top passed ``electrical``, ``parasitics``, ``slack`` (setup +0.119 ns on the
clk_bf path from ``bf_data[18]`` to ``u_gate_fifo.g_row[3].word[27]``, which the ECO leaves as
it was; hold +0.084 ns), ``clocks``, ``gatesim`` and ``power`` (23.935 mW for its own cells). The
flat checks on g26b (the same partition, the top with the ECO of g26b) passed in all four
sessions, with clk_dsp setup +0.369 ns, and the clock-tree check gave scan_clk 2.605 ns at partition
flops, 2.519 ns at top flops and 0.374 ns of skew. The partition's utilization is 51.05%.

Not run or not met in these trials
----------------------------------

The trials ran the sign-off items named above and the flat checks, not the whole sign-off. Record
026 gives the release run of ``e157605``, with the whole sign-off of both levels, ``make checks``,
``make handoff-checks`` and ``--release``, and what it did not check.
