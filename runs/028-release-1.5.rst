Release 1.5: signal integrity (release run)
===========================================

Release 1.5 routes the clock and reset trunks of both levels on the non-default rule
``CLOCK_RESET_TRUNK``, takes the beamformer stream on the falling edge of clk_bf, and bounds
crosstalk on the clock and reset nets with ``make check-crosstalk`` (specification, sections
Signal integrity and Front end; trials in record 027). The release run is
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit ``4235d13`` with the locked
files beside it and an empty HOME, on 8 cores. It rebuilt both levels, and the sign-off passed at
both, but two of the project's checks miss, so release 1.5 is **not signed off**: the clock-tree
check finds scan_clk 31 ps over its limit at the partition's registers, and the crosstalk check
misses most of its timing targets under the bound. Release 1.4 stays the signed-off release.

======================================  ======================================  ======================================
Item                                    vdp_partition                           vdp_top
======================================  ======================================  ======================================
``--record``                            SIGNOFF PASS, 29 checks, ``lock``       SIGNOFF PASS, 30 checks, ``lock``
                                        passed (DRC 1,022 s, LVS 425 s)         passed (DRC 2,237 s, LVS 739 s)
``--release`` (own ``--out``)           SIGNOFF PASS, 30 checks, 938 s          SIGNOFF PASS, 31 checks, 1,467 s
setup / hold, slow / fast, func         +0.374 / +0.060 ns                      +0.685 / +0.085 ns
setup, shift, slow                      +18.517 ns                              +1.646 ns
power, workload, typical                31.655 mW (target 35.0)                 150.828 mW with four partitions
                                                                                (target 175.0)
IR drop                                 0.078%                                  0.043%
RTL check, random compare points        578 of 12,859                           83 of 27,219
======================================  ======================================  ======================================

``runs/signoff.csv`` is from this run. The ``--release`` runs were started by hand once both record
runs had ended, beside the project's checks, since ``signoff/pending`` then listed only the
project's own rows.

The project's checks ran as ``make checks`` in the record run, which stopped at the first
failing target, the clock-tree check; the rest (crosstalk, utilization and channels,
stop-restart, IR sources) were then run on the same layouts with ``make -k``, and ``make
signoff`` now runs both lists with ``-k`` (commit ``1b5e861``):

==============================================  ==========================================
Check                                           Result on the release run's layouts
==============================================  ==========================================
four-state reset, RTL and netlists              PASS
scan shift, 4 partition and 22 top chains       PASS (clk_bf chain 1,440 flops)
flat timing, Liberty 0.1.4                      PASS: func setup +0.374, hold +0.073 ns;
                                                shift setup +1.575, hold +0.073 ns
flat timing, Liberty 0.1.3                      PASS: func setup +0.461, hold +0.103 ns
clock trees                                     **FAIL**: scan_clk 2.731 ns at partition flops
crosstalk                                       **FAIL**, 24 reasons (below)
utilization and channels                        PASS: 51.00%, 29.76 um
stop-restart figures, IR sources                PASS (60 and 60 stops, 0 lost;
                                                both source lists match the layouts)
hand-off checks                                 PASS: SDC figures equal, both abstracts,
                                                both GDS outlines, the top's Liberty within
                                                -0.52 to +0.075 ns of flat timing
``make bench-64``                               FAIL, as in 1.3 and 1.4: workload 34 errors,
                                                stop-restart 6 errors (9 s)
==============================================  ==========================================

The clock-tree check's lines at the slow corner (``make check-clock-tree``, shift)::

   scan_clk partition  15548     2.301     2.557     2.731     2.700  insertion MISSED
   scan_clk top         8943     2.136     2.409     2.575     2.700  insertion met
   scan_clk both       24491     2.136     2.557         -     0.500  skew 0.421 met

and in func clk_dsp 2.663 ns at partition flops and 2.507 ns at top flops, skew 0.294 ns; clk_bf
1.723 ns and 0.069 ns; clk_apb 1.210 ns and 0.029 ns. In 1.4 scan_clk reached the partition's
latest register at 2.605 ns. Both the rule and the tree changed: the partition's trunks and the
tree builder's upper levels now run 0.4 um wide, and the tree has 727 cells against 709. Trial t8
(record 027 has t1 to t7) set the rule's width back to the minimum and kept the spacing:
scan_clk read 2.624 ns at partition flops, but the partition's sign-off setup fell to +0.066 ns on
the enable of ``u_corner_turn.u_write_data_gate`` from ``rst_n``, under the release's 0.1 ns floor,
so that trial was not taken either.

Beamformer inputs
-----------------

``make input-hold-report`` on the sign-off's slow extraction of the top:

=============================  ===========================  ===========================
bf\_ fan-out                    rebuild of 1.4's code        release run of 1.5
=============================  ===========================  ===========================
nets in the fan-out             2,137                        134
hold cells                      370                          0
their delay, slow corner        149.664 ns                   0
worst setup from bf\_           +0.120 ns (gate FIFO word)   +1.334 ns (capture register)
worst hold from bf\_, slow      +0.522 ns                    +6.901 ns
=============================  ===========================  ===========================

The 1.4 column is a rebuild of ``b00e982`` (the 1.4 code), with the sign-off's extraction of its
top. The capture registers take ``bf_data`` on the falling edge, so the top's worst setup in
``func`` is no longer on these paths: +0.685 ns (1.4: +0.119 ns), on the ``spectrum_data``
outputs against their port budget. In ``shift`` the falling-edge head of the clk_bf chain leaves
``scan_in[20]`` half of the 40 ns period against its 16 ns budget, which gives the top's shift
setup of +1.646 ns (1.4: +12.612 ns). The capture's setup slack of 1.334 ns bounds how much
shorter than 8.33 ns the high phase of clk_bf may be (integration notes, section Port budgets).

Crosstalk
---------

``make check-crosstalk`` on the release layouts, 524 s on 4 cores beside other jobs. Under the
bound on the clock and reset nets (factors from the slews, specification section Signal
integrity), flat over both levels and at each level alone:

===============================================  ==================  ===========
Target                                           Release run         Limit
===============================================  ==================  ===========
recovery, worst class (partition alone, slow)    +0.680 ns           0
removal, worst class (top alone, shift, fast)    +0.030 ns           0
nominal floors, recovery / removal               +2.917 / +0.273 ns  1.0 / 0.2
setup, clk_dsp, flat, less the 0.777 ns spread   -0.460 ns           0
setup, clk_dsp, partition alone                  -0.001 ns           0
hold, flat and top, slow / fast                  -0.299 / -0.182 ns  0
clk_dsp skew / clk_bf skew                       0.849 / 0.583 ns    0.7 / 0.5
scan_clk skew                                    0.911 ns            0.5
scan_clk insertion, partition / top flops        2.780 / 2.910 ns    2.7
nets over 20% with their holding driver          9                   none
===============================================  ==================  ===========

The failing lines of the check's report::

   FAIL flat func slow: setup -0.460 ns on clk_dsp
   FAIL flat func slow: hold -0.299 ns on clk_dsp
   FAIL flat func fast: hold -0.182 ns on clk_dsp
   FAIL flat func slow: clk_dsp bounded skew 0.849 ns against 0.7 ns
   FAIL flat func slow: clk_bf bounded skew 0.583 ns against 0.5 ns
   FAIL flat shift slow: scan_clk insertion 2.780 ns at partition registers against 2.7 ns
   FAIL flat shift slow: scan_clk insertion 2.910 ns at top registers against 2.7 ns
   FAIL flat shift slow: scan_clk bounded skew 0.911 ns against 0.5 ns
   FAIL vdp_partition func slow: setup -0.001 ns on clk_dsp
   FAIL vdp_top func slow: setup -0.534 ns on clk_dsp
   FAIL vdp_partition: 1 of 40 clock_trunk nets over the screen stay over the 20% glitch threshold, worst clknet_0__00287_ 21.0%
   FAIL vdp_top: 5 of 150 clock_trunk nets over the screen stay over the 20% glitch threshold, worst clknet_4_0__f__0992_ 29.1%
   FAIL vdp_top: 3 of 87 reset_trunk nets over the screen stay over the 20% glitch threshold, worst u_clock_reset._01_ 29.3%

(the shift lines and the top-alone lines repeat the flat ones). The worst setup endpoint is
``u_partition1/u_corner_turn.u_bank2.read_data[58]`` (+0.317 ns from the timer, less the spread),
and the worst hold ``u_output_queue.g_entry[5].word[3]/SCD``. The largest spread, 0.777 ns, is at
``u_output_queue.g_entry[5].word[2]/CLK``, behind the free-running clk_dsp stem whose scheduled
``sg13g2_buf_1`` and ``sg13g2_buf_2`` stages drive coupled wires with 0.18 to 0.23 ns edges
(record 027).

With every net bounded (figures only): setup -2.985 ns on clk_dsp and -0.943 ns on clk_bf at slow,
hold -0.730 ns at slow and -0.345 ns at fast on the SRAM data input
``u_partition1/u_corner_turn.u_bank2.u_sram.u_macro/A_DIN[29]``, and -0.081 ns on clk_apb. These
are decided by the data nets into the SRAMs and the dealer's ``head_data``; what would fix them is
hold margin on the SRAM inputs for coupling and the same rule on the longest data wires, which
were not tried.

Of the class couplings, 37 to 76% have an aggressor more than twice as fast as the victim and
take factors near the limit of 3; reset leaves are the slowest victims (76% in the partition).
The most coupled nets, with their three largest aggressors, at the slow corner::

   vdp_top clknet_4_0__f__0992_ (clock_trunk): Cc 140.80 fF, Cc/(Cc+Cg) 42.8%, sg13g2_buf_16, slowest slew 0.155 ns
     net14650 17.05 fF (slew 0.356 ns), net9517 14.08 fF (0.179 ns), clknet_3_5__f__0993_ 10.21 fF (0.080 ns)
   vdp_top clknet_7_0_0__0995_ (clock_trunk): Cc 114.07 fF, 51.2%, sg13g2_buf_16, slowest slew 0.126 ns
     net9549 17.84 fF (0.329 ns), net9400 13.42 fF (0.402 ns), _0206_ 9.60 fF (0.207 ns)
   vdp_top reset_tree_root_1_out (reset_trunk): Cc 60.17 fF, 29.0%, sg13g2_buf_16, slowest slew 0.102 ns
     net8249 11.34 fF (0.313 ns), net8157 8.61 fF (0.197 ns), net9210 5.72 fF (0.334 ns)
   vdp_partition clknet_0__00287_ (clock_trunk): Cc 85.56 fF, 42.6%, sg13g2_buf_8, slowest slew 0.171 ns
     clknet_leaf_3__00287_ 9.38 fF (0.071 ns), clknet_leaf_33__00281_ 9.08 fF (0.051 ns), u_corner_turn.u_bank0.read_data[5] 8.40 fF (0.519 ns)
   vdp_partition reset_tree_repeater_61_out (reset_trunk): Cc 42.64 fF, 52.1%, sg13g2_buf_8, slowest slew 0.082 ns
     u_corner_turn.u_bank0.read_data[33] 11.21 fF (0.446 ns), u_transform...line2[4][30] 8.95 fF (0.537 ns), config_scale[4] 6.20 fF (0.297 ns)

Glitch: of 1,640 partition class nets 220 are over the 20% screen and 1 stays over with its
holding driver (``clknet_0__00287_``, 21.0%); of 2,999 top class nets 698 are over the screen and
8 stay over, the worst ``u_clock_reset._01_`` (29.3%, a static net behind ``sg13g2_inv_1`` in the
raw reset logic) and ``clknet_4_0__f__0992_`` (29.1%). A stronger driver on the first would take it
under; the clock trunks would need less coupling.

The worst paths of every level, mode and corner on nominal wires follow, generated from the
sign-off's reports and the flat check. The paths under the bound are the check's report lines
above; the check keeps no path report of its own.

.. include:: 028-release-1.5-worst-paths.inc

Mutants
-------

The sign-off's draw is that of 1.4 at both levels (partition 26 of 30 and 17 of 20, top 29 of 30
and 18 of 20). Partition 27, 110 and 111 now have proofs in ``make mutant-proofs`` (in CI, about
30 s), each seen to fail on a mutation that does change the outputs (``make mutant-refutations``,
outside CI, 1 min 53 s):

* 27 (``u_centroid_divider.negative`` inverted): equal to the divider at every port from a start
  of zeros, every input free. The register flips on each of the nine gated edges between a start
  and the result, so it is back to the true sign where the centroid uses it.
* 110 (``!head.empty`` stuck at 1 in ``head_write``): a checker follows one bank word and proves
  by induction with eleven invariants that a word written from an empty entry is never read. That
  no port then changes is argued, not proved, with ``scan_en`` held at 0.
* 111 (``gate_done`` stuck at 1 for ``result_centroid_minus``): equal at the partition's ports in
  the cycles that ``result_done`` makes valid, and different in other cycles, as the interface
  allows. No test written from the specification can kill it.

They still count as survivors in the sign-off, whose own proof is bounded. The top's survivors are
2, 93 and 108 (``u_partition0.u_centroid_divider.busy`` without reset, which ``make
unit-reset-gates`` kills, as 1.4's 109).

Power
-----

The partition draws 31.655 mW against 31.516 mW in 1.4 (+0.139 mW) and the top with its four
partitions 150.828 mW against 149.998 mW (+0.830 mW, of which the partitions' 0.556 mW). In the
partition the clock tree takes 0.150 mW more: its cells' internal power rose by 0.232 mW with the
tree builder's choice of drivers (727 cells against 709), which record 026 showed moving by about
1.2 mW between layouts, and its switching power fell by 0.082 mW, the spaced trunks' lower
coupling outweighing their width. The other classes moved by less than 0.02 mW. The top's own
cells take 24.206 mW against 23.935 mW: registers +0.225 mW (the 67 capture registers), clock
tree +0.193 mW (their inverters and the top's tree), and repair buffers -0.143 mW (the input
paths' hold cells are gone). The tables by class and by unit
are in ``028-area-1.5-vdp_partition.rst`` and ``028-area-1.5-vdp_top.rst``.

What failed or was not checked
------------------------------

* scan_clk at the partition's latest register, 2.731 ns against 2.7 ns: the release misses a
  limit of the requirements on nominal wires, and it keeps no 50 ps under any of the scan_clk
  limits at the partition.
* Every timing target under the crosstalk bound but recovery and removal, and the glitch target on
  nine nets. The bound is measured and reported; no layout change met it (trials t5 to t8).
* The first ``make checks`` of the record run stopped at the clock-tree check; the later checks
  were run by hand on the same layouts.
* The bound leaves out RC corners, coupling between the levels, timing windows and inductance,
  as the specification says. The glitch threshold is a screen from the Liberty's slew threshold,
  not a measured noise margin.
* The mutant proofs of 110 and 111 are partial in the ways given above.
* ``make bench-64`` misses as in 1.3 and 1.4; not resolved.
