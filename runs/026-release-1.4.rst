Release 1.4: clock gating
=========================

Release 1.4 gates register groups by their load conditions, to bring the workload power under
35.0 mW per partition and 175.0 mW for the top with its four partitions, with every margin of 1.3
kept and the locked testbench unchanged. The plan is in the specification (section Clock gating),
its review in the design review (G1 to G11), the register activity of 1.3 in record 024 and the
trials in record 025. The release run is of commit ``e157605``.

The run
-------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``e157605``
with an empty ``build/`` and the locked files beside the clone, so that ``lock`` ran in the record
run at both levels. It rebuilt both levels to GDS, signed off the partition and then the top with
``--record``, and ran ``make checks`` and ``make handoff-checks`` on the same layouts.
``signoff run --release`` then ran on each level in the same clone with its own ``--out``.

==========================================  ======================  ======================
Run                                         vdp_partition           vdp_top
==========================================  ======================  ======================
``signoff run --record``                    SIGNOFF PASS, 29        SIGNOFF PASS, 30
                                            checks (frozen,         checks (frozen,
                                            rebuilt, levels,        rebuilt, faults and
                                            faults and record not   record not applicable),
                                            applicable), ``lock``   ``lock`` passed, DRC
                                            passed, DRC 1,139 s,    2,368 s, LVS 789 s
                                            LVS 393 s
``signoff run --release``                   SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                            checks, record 29 of    checks, record 47 of
                                            29, 18.8 min            47, 19.2 min
==========================================  ======================  ======================

The partition's ``--release`` run went beside the top's record run, and the top's beside the
project's checks. The last lines of the two release runs::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vdp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS vdp_top: 31 passed; not applicable: frozen, rebuilt, faults

The record run (build, both sign-offs, the project's checks and the hand-off checks) took
121 min of wall time on 15 cores, beside trial work and the partition's ``--release`` run
(``exit=0``). ``runs/signoff.csv`` holds both levels' rows of the record run.

The first release run, of ``509c80c``, failed at the partition's sign-off (``electrical`` and
``gatesim``), and trial g26 then showed a setup miss at the top; record 025 gives the three faults
and their fixes, which are the commits between ``509c80c`` and ``e157605``.

1. Gating plan
--------------

The specification's section Clock gating holds the register tables of both levels (every group of
16 flops or more with no new value in at least a quarter of the workload's clk_dsp cycles has a
gate or a reason with its 1.3 power), each gate's estimated saving from 1.3's per-instance power,
where each gate stands in the tree, the enable budget of the deepest gate, scan, resets and stops.
Record 024 is the generated activity table of 1.3 (``make register-activity`` on a clean clone of
``ffc1159``). The plan was reviewed once against the requirements and the specification alone,
before the RTL changed; findings G1 to G11 are in the design review, each with the run that
covers it.

2. RTL
------

Each partition has 12 new gates and the top 38, all behind ``vdp_clock_gate`` with their test
enable on ``scan_en``, one statement per line. Each gated group carries a simulation-only
assertion that it takes no new value while its gate is closed; both forms were shown failing on a
narrowed enable (record 025 keeps the log lines). Every 1.4 gate in front of registers with an
asynchronous reset also opens while that reset is asserted, so that a simulation from arbitrary
start values clocks the reset value in (record 025, first release run); ``make unit-reset-gates``
checks this from random start values in eight seeds and fails in all of them with the reset terms
taken off.

In the release run the locked testbench passed every run at both levels (``bench`` 15 of 15 and
18 of 18), and the gate-level runs of the synthesized and final netlists from three start states
and all-ones (``gatesim`` 24 of 24 at both levels).

================================  ==============================  ==============================
Sign-off item                     vdp_partition                   vdp_top
================================  ==============================  ==============================
mutants, all draw                 26 of 30 caught, 86.7% (85)     29 of 30 caught, 96.7% (85)
mutants, control draw             17 of 20 caught, 85% (70)       18 of 20 caught, 90% (70)
coverage                          44 of 44 items                  lines 95.7%, branches 91.1%
RTL check, random compare points  575 of 12,859 (1.3: 588 of      83 of 27,018 (1.3: 83 of
                                  12,844)                         27,018)
================================  ==============================  ==============================

The RTL check proves every register's clock, edge and reset and every output equal to the RTL; the
next states of the registers in the table's compare points rest on 64 random runs of 20,000 cycles
with no difference, as in 1.3. In the partition 13 fewer compare points rest on random cycles,
among 15 more in all (4.5% against 4.6%); at the top the figures are those of 1.3.

The mutants that survive in the release run, with the ones of 1.3 they repeat:

* Partition 10, 14 and 31 (reset taken off ``out_real``, ``window_a`` and ``tag_request``) and
  106 (``head_bank == 2'd3`` stuck at 1 in bank 3's write request) are 1.3's 7, 13, 28 and 107,
  argued in the design review (M1 to M12).
* Partition 27 (``u_centroid_divider.negative`` inverted): not analysed. If the mutant flips the
  sign that the divider applies, the testbench's record checks should see it, so the mutation as
  the sign-off draws it may be one that leaves the function unchanged; this is open.
* Partition 110 (``!head.empty`` stuck at 1 in ``head_write``): an empty queue entry is then
  written to its slot in the bank. The reasoning, not checked by a test, is that the corner turn
  gives zero for a slot whose read the read sequencer does not enable, so the written word is not
  read.
* Partition 111 (``gate_done`` stuck at 1 in the result registers): the result gate opens only at
  a centroid, so the registers would take the s+ centroid one centroid early and the s- centroid
  at ``gate_done``; the reasoning, not checked by a test, is that the top reads them only at
  ``gate_done``.
* Top 2 (reset taken off ``tag_power``) and 93 (reset taken off ``u_gate_fifo.u_restart_sync``)
  are 1.3's 2 and 92, argued in the design review.
* Top 109 (reset taken off ``u_centroid_divider.busy`` in a partition): the locked testbench starts
  from zero values in most runs, where the mutant changes nothing. ``make unit-reset-gates`` now
  fails on it (``busy`` reads 1 in a reset held from time zero and the divider gives a result
  without a start, seed 1), so it stays alive only against the sign-off's own bench.

The notes on partition 27, 110 and 111 are new in 1.4 and are not proofs, and no test was added
for them; they are listed open in the README.

``make bench-64`` ran once on the gated RTL (commit ``4f1cc30``) and once on 1.3 (``ffc1159``), with
the same misses in both (record 025): the workload run's 34 record-latency errors (242 cycles
against 145 + 1) and the stop-restart run's frozen time (5,229 ns against 4,800 ns). The enables'
reset terms came after that run; ``make bench-64`` was not run again.

3. Layout
---------

In the partition, before the tree is built, ``flow/common/gate_feed.tcl`` moves each of the 18
gates' clock pins from the trunk's end to four ``sg13g2_buf_16`` feed buffers beside the last trunk
buffer (at most five gates each), fed from the net in front of that buffer. Each gate is placed by
the placer beside its group, its subtree is built by the tree builder from the gate, and the gates
arrive with the tree's first level, so the tree builder balances them in the trunk. At the top the
gates stay on the nets of their branches in the top's tree. The SRAM clocks climb one pair of
inverters (``SRAM_CLOCK_LEVELS = 1``).

The clock-tree check (``make check-clock-tree``, part of ``make checks``) counts every register's
clock pin through its gate, on the sign-off's extraction at the slow corner. The columns are the registers, then their earliest, mid and latest late arrival and the limit
(slow corner; skew on each register's mid arrival)::

   clk_dsp  partition  15548     2.084     2.420     2.583     5.000  insertion met
   clk_dsp  top         7260     2.098     2.336     2.497     3.000  insertion met
   clk_dsp  both       22808     2.084     2.420         -     0.700  skew 0.336 met
   clk_bf   top         1373     1.309     1.375     1.463     2.700  insertion met
   clk_apb  top          243     1.106     1.143     1.214     2.700  insertion met
   scan_clk partition  15548     2.103     2.439     2.605     2.700  insertion met
   scan_clk top         8876     2.065     2.354     2.519     2.700  insertion met
   scan_clk both       24424     2.065     2.439         -     0.500  skew 0.374 met

Every clock keeps at least 50 ps under its limits (1.3: scan_clk 2.644 ns and 2.495 ns, skew
0.452 ns; clk_dsp 2.606 ns and 2.457 ns, skew 0.303 ns).

The tree with inverters stays: in the partition trials, a tree of buffers alone reached the latest
register 71 ps later (g2 against g1, record 025), and the release layout keeps scan_clk
95 ps under 2.7 ns at partition flops, so a buffer-only tree would leave less than the
50 ps asked for. The partition's clock tree takes 5.236 mW, against 8.825 mW in 1.3.

Clock-gating checks. The sign-off times each gate's enable (``u_gate/GATE``) as a setup check at
every corner and a hold check, and the flat check gives a line for each group of gates. The
worst, from the worst-paths fragment below:

============================  ===========================================================  ======================================================================
Check                         vdp_partition                                                vdp_top
============================  ===========================================================  ======================================================================
sign-off, setup, slow (func)  +0.523 ns, ``rst_n`` to ``u_corner_turn.u_write_data_gate``  +1.392 ns, ``u_dealer.plan_gap[5]`` to ``u_dealer_stage0.u_data_gate``
sign-off, hold, fast (func)   +0.325 ns, ``u_corner_turn.u_bank1.u_capture_gate``          +0.329 ns, a storage gate of ``u_lane2``
flat, setup, slow (func)      +2.123 ns, ``u_stage0.u_line1_gate``                         +1.391 ns, ``u_dealer_stage0.u_data_gate``
flat, hold, fast (func)       +0.325 ns, ``u_bank1.u_capture_gate``                        +0.329 ns, a storage gate of ``u_lane2``
============================  ===========================================================  ======================================================================

All are above the 0.1 ns setup floor and met for hold. The partition's worst is the reset term of
the write-data gate's enable: ``rst_n`` keeps half the period outside the partition and crosses
its reset tree to the gate. The enable budget of the specification (6.6 ns for the deepest gate,
section Clock gating) holds for enables from the partition's own registers. In the flat check,
where ``rst_n`` arrives from the top's synchronizer with its own delay instead of the port budget,
the partition gates' worst setup is +2.123 ns, on a transform line gate.

The top's hold ECO now also upsizes the flow's hold buffers on paths short of setup (record 025,
trial g26). In the release run it upsized ``hold23199`` from ``sg13g2_buf_1`` to ``sg13g2_buf_8``
on the spectrum_ready path, whose setup at the top's sign-off is +0.317 ns.

4. Power and targets
--------------------

Workload power from each level's sign-off (typical corner, ``test=workload``); the generated area
and power tables are ``026-area-1.4-vdp_partition.rst`` and ``026-area-1.4-vdp_top.rst``.

================================  ==============  ==============  ==============  ==============
Power (mW)                        1.3             1.4 plan        1.4             Target
================================  ==============  ==============  ==============  ==============
partition                         39.096          33.8            31.516          35.0
of which clock tree               8.825           \-              5.236           \-
of which registers                20.418          \-              16.434          \-
of which logic                    7.901           \-              7.943           \-
of which repair buffers           1.281           \-              1.232           \-
top's own cells                   35.354          25.5            23.935          \-
top with four partitions          191.738         160.7           149.998         175.0
================================  ==============  ==============  ==============  ==============

The top's sign-off counted each partition with the 31.516 mW of the partition's own run in the
same build, so 149.998 mW is its figure for the top with its four partitions. Both targets are met,
with 3.5 mW and 25.0 mW to spare, and both levels come in under the plan's estimate: 2.3 mW per
partition and 1.6 mW for the top's own cells. Of the top's own cells, the clock tree takes
7.216 mW (1.3: 10.045 mW), the registers 13.271 mW (21.764 mW) and the repair buffers 2.581 mW
(2.634 mW).

By unit, logic, registers and clock gates together (the area script's unit table; 1.3 from the
same script on the repeat of 1.3's release run):

====================================  ========  ========
Unit                                  1.3 (mW)  1.4 (mW)
====================================  ========  ========
read sequencer                        1.657     0.434
corner turn and bank mux              3.171     1.546
centroid divider                      0.750     0.329
gate tags                             0.369     0.024
result registers                      0.192     0.015
partition-level registers             0.052     0.002
power and log                         4.250     4.201
SSB former                            1.907     1.876
window                                1.188     1.217
transform stage 0                     3.949     3.915
transform stage 0 twiddle multiplier  3.912     3.926
transform stage 1                     2.371     2.370
transform stage 1 twiddle multiplier  3.505     3.486
transform stage 2                     1.072     1.094
partition, all units                  28.345    24.436
top: u_lane0 to u_lane3               16.707    10.553
top: u_dealer and four stages         1.704     0.371
top: u_apb_registers                  1.059     0.430
top: u_record_counters                0.151     0.010
top: u_output_queue                   2.051     1.884
top: u_gate_fifo                      1.275     1.272
top: u_bf_frontend                    0.630     0.612
top: u_clock_reset                    0.085     0.084
top, all units                        23.662    15.218
====================================  ========  ========

Each gate's saving, measured as the 1.3 power of its registers less their 1.4 power and the
gate's own, against the plan's estimate (``scripts/gating_estimate.py --after`` on the release
run's ``instances.tsv``, 1.3 from the repeat of 1.3's release run). The measured column leaves out
the tree's leaves behind the gates, which the estimate counts.

Partition, 12 gates (3.916 mW measured against 5.290 mW estimated)::

   =========================================  =====  ==========  ==============  =============  ==============  =========  =============
   Gate                                       Flops  Closed (%)  Flops 1.3 (mW)  Estimate (mW)  Flops 1.4 (mW)  Gate (mW)  Measured (mW)
   =========================================  =====  ==========  ==============  =============  ==============  =========  =============
   ``u_read_sequencer.u_history_gate``        224    98.6        0.954           1.190          0.019           0.002      0.932
   ``u_read_sequencer.u_start_gate``          68     98.6        0.305           0.376          0.007           0.002      0.295
   ``u_corner_turn.g_entry[0].u_entry_gate``  76     98.6        0.308           0.389          0.007           0.002      0.299
   ``u_corner_turn.g_entry[1].u_entry_gate``  76     98.6        0.310           0.390          0.006           0.002      0.302
   ``u_corner_turn.u_write_data_gate``        64     97.1        0.265           0.326          0.018           0.002      0.245
   ``u_corner_turn.u_bank0.u_capture_gate``   64     86.6        0.324           0.307          0.109           0.003      0.212
   ``u_corner_turn.u_bank1.u_capture_gate``   64     87.3        0.284           0.308          0.069           0.003      0.211
   ``u_corner_turn.u_bank2.u_capture_gate``   64     88.0        0.291           0.318          0.074           0.003      0.215
   ``u_corner_turn.u_bank3.u_capture_gate``   64     88.7        0.311           0.311          0.088           0.003      0.220
   ``u_centroid_divider.u_divide_gate``       133    80.4        0.673           0.648          0.254           0.003      0.416
   ``u_gate_tags.u_tags_gate``                80     98.6        0.352           0.436          0.006           0.002      0.344
   ``u_result_gate``                          53     98.7        0.236           0.291          0.008           0.002      0.225
   Total                                                                         5.290                                     3.916
   =========================================  =====  ==========  ==============  =============  ==============  =========  =============

Top, 38 gates (8.407 mW measured against 9.941 mW estimated)::

   ================================================================  =====  ==========  ==============  =============  ==============  =========  =============
   Gate                                                              Flops  Closed (%)  Flops 1.3 (mW)  Estimate (mW)  Flops 1.4 (mW)  Gate (mW)  Measured (mW)
   ================================================================  =====  ==========  ==============  =============  ==============  =========  =============
   ``u_dealer.u_head_gate``                                          72     94.2        0.308           0.318          0.050           0.002      0.255
   ``u_record_counters.u_records_gate``                              16     94.2        0.069           0.072          0.005           0.003      0.061
   ``u_record_counters.u_drops_gate``                                16     100.0       0.082           0.091          0.000           0.002      0.080
   ``u_apb_registers.u_dsp_settings.g_capture_gate.u_capture_gate``  49     100.0       0.252           0.277          0.001           0.002      0.249
   ``u_apb_registers.u_dsp_status.g_held_gate.u_held_gate``          32     97.0        0.150           0.162          0.007           0.002      0.141
   ``u_apb_registers.u_dsp_settings.g_held_gate.u_held_gate``        49     100.0       0.105           0.130          0.000           0.001      0.104
   ``u_apb_registers.u_dsp_status.g_capture_gate.u_capture_gate``    32     92.9        0.063           0.074          0.032           0.002      0.029
   ``u_apb_registers.u_bf_status.g_held_gate.u_held_gate``           32     100.0       0.083           0.099          0.006           0.001      0.076
   ``u_apb_registers.u_bf_status.g_capture_gate.u_capture_gate``     32     100.0       0.069           0.085          0.035           0.002      0.032
   ``u_output_queue.u_capture_gate``                                 66     47.5        0.399           0.189          0.242           0.004      0.152
   ``u_dealer_stage0.u_data_gate``                                   65     94.2        0.289           0.294          0.024           0.002      0.262
   ``u_dealer_stage1.u_data_gate``                                   65     94.2        0.286           0.292          0.024           0.002      0.260
   ``u_dealer_stage2.u_data_gate``                                   65     94.2        0.289           0.296          0.020           0.002      0.267
   ``u_dealer_stage3.u_data_gate``                                   65     94.2        0.281           0.289          0.016           0.002      0.263
   ``u_lane0.u_centroid_gate``                                       18     98.6        0.077           0.085          0.002           0.002      0.073
   ``u_lane0.u_multiplier_gate``                                     49     98.1        0.236           0.255          0.015           0.002      0.219
   ``u_lane0.u_address_gate``                                        42     90.9        0.220           0.213          0.049           0.002      0.168
   ``u_lane0.u_beat_gate``                                           64     84.5        0.311           0.282          0.065           0.002      0.244
   ``u_lane0.g_half[0].u_fields_gate``                               96     99.7        0.445           0.492          0.018           0.002      0.425
   ``u_lane0.g_half[1].u_fields_gate``                               96     99.7        0.445           0.492          0.018           0.002      0.425
   ``u_lane1.u_centroid_gate``                                       18     98.6        0.075           0.083          0.002           0.002      0.071
   ``u_lane1.u_multiplier_gate``                                     49     98.1        0.230           0.249          0.014           0.002      0.214
   ``u_lane1.u_address_gate``                                        42     90.8        0.220           0.213          0.053           0.002      0.165
   ``u_lane1.u_beat_gate``                                           64     84.4        0.313           0.281          0.067           0.002      0.244
   ``u_lane1.g_half[0].u_fields_gate``                               96     99.6        0.443           0.491          0.018           0.002      0.424
   ``u_lane1.g_half[1].u_fields_gate``                               96     99.6        0.443           0.490          0.017           0.002      0.423
   ``u_lane2.u_centroid_gate``                                       18     98.6        0.076           0.084          0.002           0.002      0.072
   ``u_lane2.u_multiplier_gate``                                     49     98.1        0.232           0.251          0.014           0.002      0.216
   ``u_lane2.u_address_gate``                                        42     90.8        0.221           0.213          0.052           0.002      0.167
   ``u_lane2.u_beat_gate``                                           64     84.5        0.311           0.281          0.076           0.002      0.233
   ``u_lane2.g_half[0].u_fields_gate``                               96     99.6        0.445           0.492          0.017           0.002      0.426
   ``u_lane2.g_half[1].u_fields_gate``                               96     99.6        0.444           0.491          0.018           0.002      0.425
   ``u_lane3.u_centroid_gate``                                       18     98.6        0.077           0.085          0.002           0.002      0.073
   ``u_lane3.u_multiplier_gate``                                     49     98.0        0.237           0.256          0.015           0.002      0.221
   ``u_lane3.u_address_gate``                                        42     90.8        0.222           0.214          0.053           0.002      0.166
   ``u_lane3.u_beat_gate``                                           64     84.4        0.310           0.284          0.069           0.002      0.239
   ``u_lane3.g_half[0].u_fields_gate``                               96     99.6        0.449           0.496          0.026           0.002      0.421
   ``u_lane3.g_half[1].u_fields_gate``                               96     99.6        0.454           0.500          0.029           0.002      0.422
   Total                                                                                                9.941                                     8.407
   ================================================================  =====  ==========  ==============  =============  ==============  =========  =============

The estimate is above the measurement everywhere, by 0.1 to 0.26 mW a gate in the partition,
because it counts a leaf share of the clock tree and takes the share of cycles with no new value as
the closed share (design review G9). The partition's tree fell by 3.59 mW besides.

The partition's 1.3 mW rise from trial g21 to g25 (record 025) was the tree builder's choice of
leaf drivers: in g25 232 of the leaves that drive registers were ``sg13g2_buf_8`` and took
3.35 mW, where g21 had 81 (0.15 mW) and used ``sg13g2_inv_4`` pairs (421 leaves, 1.95 mW). The
release layout is again of the g21 kind (71 ``sg13g2_buf_8`` leaves, 0.10 mW; its leaf and inner
tree buffers take 4.87 mW, g21 4.86 mW and g25 6.11 mW). The choice follows the tree builder's
clustering, which this flow does not steer.

5. Margins
----------

Liberty 0.1.4 unless stated. Sign-off figures are each level's own; flat figures come from
``make checks`` on the sign-off's extraction.

==============================================  ===================  ===================  =========
Margin                                          1.3                  1.4                  Floor
==============================================  ===================  ===================  =========
setup, slow, partition sign-off                 +0.364               +0.391               0.1
setup, slow, top sign-off                       +0.759               +0.119               0.1
setup, slow, flat func / shift                  +0.364 / +13.043     +0.122 / +12.611     0.1
setup, slow, flat on 0.1.3                      +0.760               +0.325               0.1
gating setup, slow, partition / top sign-off    \-                   +0.523 / +1.392      0.1
gating setup, slow, flat partition / top gates  \-                   +2.123 / +1.391      0.1
hold, fast, partition / top sign-off            +0.078 / +0.084      +0.058 / +0.084      0
hold, fast, flat func / shift                   +0.078 / +0.078      +0.058 / +0.058      0
hold, fast, flat on 0.1.3                       +0.105               +0.087               0
gating hold, fast, flat partition / top gates   \-                   +0.325 / +0.329      0
recovery, slow, partition / top sign-off        +1.347 / +4.245      +1.434 / +4.704      1.0
recovery, slow, flat worst class                +2.900 (partitions)  +3.262 (partitions)  1.0
removal, fast, partition / top sign-off         +0.263 / +0.252      +0.264 / +0.253      0.2
removal, fast, flat worst (func)                +0.255 (clk_apb)     +0.253 (clk_apb)     0.2
removal, fast, flat in shift                    +0.318               +0.312               0.2
clk_dsp skew over both levels                   0.303                0.336                0.7
clk_dsp latest, partition / top flops           2.606 / 2.457        2.583 / 2.497        5.0 / 3.0
clk_bf latest and skew                          1.514 / 0.064        1.463 / 0.067        2.7 / 0.5
clk_apb latest and skew                         0.857 / 0.023        1.214 / 0.037        2.7 / 0.5
scan_clk latest, partition / top flops          2.644 / 2.495        2.605 / 2.519        2.7
scan_clk skew over both levels                  0.452                0.374                0.5
partition utilization                           50.85%               51.05%               52.0%
channels                                        29.76 um             29.76 um             30 um
IR drop, partition / top                        0.066% / 0.058%      0.067% / 0.051%      2% / 1%
==============================================  ===================  ===================  =========

Insertion limits are the requirements' own; the clock-tree check also fails an insertion within
50 ps of its limit. scan_clk keeps 95 ps at partition flops, 181 ps at top flops and 126 ps of
skew. The top's
sign-off setup fell from +0.759 to +0.119 ns: its worst paths are now the clk_bf paths from
``bf_data`` through the front end's sum into the gate FIFO, which carry delay cells that the flow's hold repair
added (2.6 ns on the worst), against +0.317 ns on the spectrum_ready path. The scan chains (4 and 22, partition chains of 971 and 972 flops), the
four-state reset of RTL and netlists, the outline check of both GDS, the stop-restart figures and
refresh (2,048 cycles) pass: ``make checks`` in the record run gave
``scan_shift: PASS`` at both levels, ``reset_x: PASS`` for the RTL and the netlists,
``stop_restart: PASS``, ``utilization_channels: PASS`` at both levels and ``ir_sources: PASS``
(both source lists match the layouts), and the hand-off checks passed the outline check of both
GDS. The testbench's figures at the top's sign-off are those of 1.3: 60 and 60 stops in 37,159
cycles, 1,280 records with none lost, repeated or wrong, at most 6 edges from request to
acknowledge, and 2,048 cycles of refresh.

6. Left from the 1.3 review
---------------------------

The flat check's table of reset classes has a class for the clk_apb power-on synchronizer, which
resets the soft reset timers, and fails when that synchronizer is not found (commit ``e359ddc``).
In the release run: its line reads recovery +18.171 ns at the slow corner and removal +0.341 ns at the
fast corner (func), and in shift its second stage gives the worst removal of the top, +0.312 ns.

What failed or was not checked
------------------------------

* The top's sign-off setup is +0.119 ns, 19 ps above the release's floor (1.3: +0.759 ns), on
  the clk_bf paths from ``bf_data`` into the gate FIFO, whose delay cells the flow's hold repair
  added; the ECO leaves them, since upsizing there read better on its scenes and lost 0.096 ns at
  the sign-off in trial g26.
* The partition's worst hold at the fast corner is +0.058 ns (1.3: +0.078 ns), on the scan data
  pin of a write-data register of the corner turn.
* The top's layouts move between builds: the spectrum_ready path read +0.853 ns in trial g25 and
  -0.040 ns in g26 before the ECO's hold-buffer step. The step is judged on one layout only.
* The partition's feed buffers and gate placement were set from trials g1 to g25; other gate
  groupings were not tried, and the tree builder's choice between inverter and buffer leaves moves
  the partition's clock power by about 1.2 mW between layouts (record 025, g21 against g25).
* ``make bench-64`` was not run on ``e157605``; on the gated RTL without the reset terms it misses
  as 1.3 does (34 record-latency errors of the workload run, the stop-restart run's frozen time).
* Three new mutants survive at the partition (27, 110, 111) and one at the top (109); 27 is not
  analysed, 110 and 111 are reasoned equivalent at the ports without a proof or a test, and 109
  is killed by a unit bench only.
* The estimate of each gate is above its measured saving; the plan's per-gate estimates were not
  corrected after the measurement.
* The clk_bf and clk_apb groups ``kx``, ``kz``, ``apb_prdata`` and the front end's sum and counters,
  and the output stage, stay ungated, with the reasons and 1.3 figures of the specification.
* Crosstalk on the reset nets is still unmeasured; the 1.0 ns recovery and 0.2 ns removal floors
  stand in.
* The reset terms of the enables were shown needed by the sign-off's gate-level runs from one start
  state (seed 2) and by the unit bench; the locked testbench's RTL runs start from zero values in
  most runs and do not show it.

Worst paths
-----------

.. include:: 026-release-1.4-worst-paths.inc
