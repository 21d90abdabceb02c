Release 1.7: the top's removal margin in the ECO (third release run)
====================================================================

The release run of ``c8275d2`` (record 031) gave the top's own sign-off +0.1996 ns of removal in
shift at the fast corner, from ``rst_n`` to ``u_clock_reset.u_bf_reset.first``: 0.4 ps under the
0.2 ns floor that stays on the nominal figures (specification, section Reset distribution).
Commit ``5bf3457`` raises the removal margin of the top's ECO (``flow/vdp_top/eco.tcl``) from 0.25
to 0.3 ns and changes nothing else in the layout scripts; the RTL, the constraints and the
testbench are 1.6's. This record gives the cause, the trial and the release run of ``5bf3457``,
which is release 1.7.

"1.6" is the release run of ``762ae58`` (record 029) and "c8275d2" that of ``c8275d2`` (record
031). Figures of the crosstalk and clock-tree checks are read as in record 031.

Cause
-----

The ECO puts a delay cell in front of each reset pin whose removal, in its own scenes of both
modes and three corners, is under its margin. In the release run of ``c8275d2`` it gave both
stages of the clk_bf reset synchronizer a ``sg13g2_dlygate4sd1_1`` and read 0.268 and 0.271 ns
after it, over the 0.25 ns margin. The top's sign-off read 0.1996 ns on the first stage, 0.068 ns
less, where the margin allowed 0.05 ns for the difference of the two extractions. The sign-off
path (``build/signoff/vdp_top/timing/shift/fast_1p32V_m40C/hold.rpt``) starts at ``rst_n`` at its
reference register's clock, 0.904 ns, runs through the port buffer, the raw reset gate, a repair
buffer and the delay cell (0.358 ns), and meets the capture clock, scan_clk through the clk_bf
delay chain and root mux, at 1.079 ns. What makes the two readings of this path differ by
0.068 ns was not traced.

Trial X
-------

On a copy of the build of trial U of record 031 (the layouts of ``c8275d2`` before the ECO), with
``eco.tcl`` alone changed, ``make top-abstract`` ran from the ECO on (``make -o top-final -o
partition-gds -o partition-abstract top-abstract NUM_CORES=7``), then ``make check-crosstalk``,
``signoff run --only parasitics,slack,clocks,electrical`` at both levels and ``make
check-clock-tree``. The ECO gave both synchronizer stages a ``sg13g2_dlygate4sd2_1`` (0.304 and
0.308 ns in its scenes), the clk_apb synchronizer's stages and four soft reset registers a longer
cell, and ``u_apb_registers.apb_prdata[2]`` one more: 49 delay cells against 48. The top's
sign-off slack changed only in recovery, removal and a few ps of port slack: removal in shift at
fast +0.2233 ns, now at ``u_gate_fifo.clear_acknowledge``, and in func at fast +0.346 ns (c8275d2:
+0.1996 and +0.273 ns). Setup (+0.623 ns) and hold (+0.032 ns) stayed. The crosstalk check gave
every figure of record 031's table unchanged, and the clock-tree check the same lines.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=7`` from a clean clone of ``5bf3457`` with the
locked files beside it and an empty HOME. Its final DEFs of both levels equal trial X's. The run
took 106 min and ended with status 2, from the clock-tree and crosstalk checks alone. ``signoff
run --release`` ran afterwards on each level with its own ``--out``.

======================================  ======================================  ======================================
Item                                    vdp_partition                           vdp_top
======================================  ======================================  ======================================
``--record``                            SIGNOFF PASS, 29 checks, ``lock``       SIGNOFF PASS, 30 checks, ``lock``
                                        passed (DRC 945 s, LVS 387 s)           passed (DRC 1,926 s, LVS 673 s)
``--release`` (own ``--out``)           SIGNOFF PASS, 30 checks                 SIGNOFF PASS, 31 checks
setup / hold, slow / fast, func         +0.379 / +0.073 ns (1.6: +0.405 /       +0.623 / +0.032 ns (1.6: +0.274 /
                                        +0.055)                                 +0.081)
recovery at slow / removal at fast      +1.389 / +0.296 ns                      +4.030 / +0.346 ns (func), +0.2233 ns
                                                                                (shift)
power, workload, typical                31.599 mW (1.6: 31.605)                 152.477 mW with four partitions
                                                                                (1.6: 151.425)
standard-cell area                      541,219 um2 (1.6: 540,533)              950,288 um2 (1.6: 949,833)
======================================  ======================================  ======================================

The partition is ``c8275d2``'s layout: its final DEF is the same file. ``runs/signoff.csv`` is
from this run; against ``c8275d2`` only the top's cell area (+16 um2), its wire length and the
last digit of its setup slack changed.

Project checks
--------------

``make checks`` and ``make handoff-checks`` ran in the record run with ``make -k``:

==============================================  ==========================================
Check                                           Result on the release run's layouts
==============================================  ==========================================
four-state reset, RTL and netlists              PASS
scan shift, 4 partition and 22 top chains       PASS; the chains are ``c8275d2``'s
flat timing, Liberty 0.1.4                      PASS in timing: func setup +0.379, hold
                                                +0.032 ns; shift setup +1.783, hold
                                                +0.032 ns
flat timing, Liberty 0.1.3                      PASS: func setup +0.693, hold +0.054 ns
clock trees                                     **FAIL**: scan_clk 2.679 ns at partition
                                                flops and 2.652 ns at top flops, each less
                                                than 50 ps under 2.7 ns
crosstalk                                       **FAIL**, 10 reasons, as ``c8275d2``'s
utilization and channels                        PASS: 51.26%, 29.76 um
stop-restart figures, IR sources                PASS (the bench's 14 stop-restart figures;
                                                both sources files match the layouts)
hand-off checks                                 PASS: hand-off SDC equal to the project's
                                                in both modes at both levels, both abstracts
                                                equal their layouts, both GDS inside their
                                                outlines, the top's Liberty within its
                                                tolerance of flat timing at three corners
beamformer inputs (``make input-hold-report``)  0 hold cells, capture setup +1.421 ns
==============================================  ==========================================

The clock-tree check's lines are those of record 031: clk_dsp 2.640 and 2.489 ns at partition and
top flops (skew 0.311 ns), clk_bf 2.023 ns (skew 0.247 ns), clk_apb 1.037 ns, and scan_clk 2.679
and 2.652 ns (skew 0.391 ns).

Flat removal of ``rst_n`` at the top's registers in shift at fast is +0.277 ns (c8275d2:
+0.253 ns), at ``u_gate_fifo.clear_acknowledge``; in func the least removal of a top class is
+0.352 ns (the clk_apb synchronizers).

Crosstalk
---------

``make check-crosstalk`` on the release layouts gives every figure of record 031's table
unchanged (generated by ``scripts/crosstalk_table.py`` from the reports of 1.5, 1.6, ``c8275d2``
and this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
     - c8275d2
     - release run of 5bf3457
   * - setup, clk_dsp, flat
     - \-0.460
     - \-1.024
     - \-0.177
     - \-0.177
   * - setup, clk_dsp, top alone
     - \-0.534
     - \-1.097
     - \-0.023
     - \-0.023
   * - setup, clk_dsp, partition alone
     - \-0.001
     - \-0.274
     - 0.012
     - 0.012
   * - setup, clk_bf
     - 0.252
     - \-0.197
     - 0.173
     - 0.173
   * - hold, slow
     - \-0.299
     - \-0.304
     - 0.071
     - 0.071
   * - hold, fast
     - \-0.182
     - \-0.167
     - \-0.014
     - \-0.014
   * - hold, clk_bf, fast
     - 0.033
     - \-0.020
     - 0.037
     - 0.037
   * - clk_dsp skew
     - 0.849
     - 0.988
     - 0.583
     - 0.583
   * - clk_bf skew
     - 0.583
     - 0.800
     - 0.570
     - 0.570
   * - scan_clk skew
     - 0.911
     - 0.985
     - 0.568
     - 0.568
   * - scan_clk insertion, partition
     - 2.780
     - 2.886
     - 2.665
     - 2.665
   * - scan_clk insertion, top
     - 2.910
     - 3.048
     - 2.609
     - 2.609
   * - clk_dsp insertion, top
     - 2.830
     - 3.016
     - 2.581
     - 2.581
   * - glitch: nets over 20%
     - 9
     - 8
     - 1
     - 1
   * - glitch: worst net, %
     - 29.3
     - 25.1
     - 24.9
     - 24.9
   * - nominal scan_clk, partition
     - 2.556
     - 2.512
     - 2.459
     - 2.459
   * - nominal scan_clk, top
     - 2.523
     - 2.605
     - 2.455
     - 2.455
   * - nominal scan_clk skew
     - 0.280
     - 0.306
     - 0.209
     - 0.209

Under the bound the least removal rises to +0.145 ns (flat, shift, fast, ``rst_n`` to
``u_clock_reset.u_bf_reset.first``; c8275d2: +0.109 ns); the least recovery stays +1.039 ns
(partition alone, slow). The nets and paths that decide each figure are those of record 031.

Power and area
--------------

The tables by class and by unit are in ``032-area-1.7-vdp_partition.rst`` and
``032-area-1.7-vdp_top.rst`` (generated by ``make area-report``). The worst paths of every level,
mode and corner on nominal wires follow, generated from the sign-off's reports and the flat check.

.. include:: 032-release-1.7-worst-paths.inc

What failed or was not checked
------------------------------

* The clock-tree check: scan_clk 2.679 ns at the partition's latest register and 2.652 ns at the
  top's, each less than the 50 ps to keep under 2.7 ns (1.6: 2.721 and 2.650 ns).
* The crosstalk check, on its 10 reasons: flat setup -0.177 ns, the top's setup alone -0.023 ns,
  hold at fast -0.014 ns, clk_bf and scan_clk skew 0.570 and 0.568 ns, and one glitch net (the
  ``clk_bf`` port's wire, 24.9%). Every figure is at 1.5's or better.
* Nominal figures that meet their limits but not 1.6's values: partition setup +0.379 ns (1.6:
  +0.405 ns), top hold +0.032 ns (+0.081 ns), the top's scan_clk insertion 2.652 ns (2.650 ns),
  clk_bf skew 0.247 ns (0.146 ns), the top's power 152.477 mW (151.425 mW; its clock tree draws
  8.59 mW against 7.52 mW), partition utilization 51.26% (51.19%), and the top's removal in shift
  at fast +0.223 ns (+0.288 ns).
* The ECO's 0.3 ns margin rests on two release runs, not on a derivation: on
  ``u_gate_fifo.clear_acknowledge`` the ECO's scenes read at least 0.3 ns, since it put no cell
  there, and the top's sign-off +0.223 ns. The cause of the difference was not traced.
* Not run on the release layouts: ``make bench-64`` (the RTL is 1.6's; record 029 gives its
  misses) and ``make port-timing`` (RTL only).
