Release 1.5: signal-integrity trials
====================================

Release 1.5 routes the clock and reset trunks on a non-default rule, moves the beamformer
capture to the falling edge of clk_bf and adds the crosstalk check (specification, section
Signal integrity). These trials were built from the working copy of each step with
``make top-abstract NUM_CORES=6`` (a full rebuild of both levels, about four minutes each) in a
folder of their own, and judged with ``signoff run --only slack,clocks,electrical`` at each level.
Base is a rebuild of ``b00e982``, the code of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Trial
     - Change
     - Partition setup / hold (ns)
     - Top setup / hold (ns)
     - Sign-off checks run
   * - base
     - rebuild of 1.4
     - \-
     - \-
     - none (crosstalk check only)
   * - t1
     - trunks at twice the spacing, minimum width
     - \-
     - \-
     - none (routing only: 0 violations)
   * - t2
     - t1, and the falling-edge capture with a reset
     - +0.418 / +0.010, electrical FAIL
     - slack FAIL
     - slack, clocks, electrical
   * - t3
     - rule at twice the width, capture without reset, design repair keeps 10% of the
       capacitance limit
     - +0.374 / +0.060
     - +0.757 / +0.079
     - slack, clocks, electrical; then the whole sign-off of both levels
   * - t4
     - t3 with the class query fixed (scan_clk branch nets and tie nets)
     - +0.374 / +0.060
     - +0.685 / +0.085
     - slack, clocks, electrical

t2 failed at both levels:

* Partition: ``electrical`` found one pin over its capacitance limit, ``max_cap4839/X 322.1 fF (at
  most 300)``, a ``sg13g2_buf_1`` that design repair sized on the global routes. The partition's
  design repair now keeps 10% of each limit (``CAP_MARGIN``). Its hold at the fast corner was
  +0.010 ns, from the ``sample_empty`` input into a gated entry register.
* Top: ``recovery/shift/slow_1p08V_125C: -3.0173 ns (at least 0), rst_n to
  u_bf_frontend.in_data[59]$_DFF_NN0_/RESET_B; 67 of 2379 endpoints miss``. In ``shift`` the
  tester's ``rst_n`` reaches the capture registers through the bypass with the 16 ns port budget,
  and a falling-edge register leaves it only half the 40 ns period. The capture registers lost
  their reset: the front end ignores the stream until an emission marker after every reset, so
  their value in reset is never used. The locked testbench passes on the RTL without it (18 of
  18, the same figures as 1.4).

The whole sign-off of t3 passed at the partition (30 checks, with DRC and LVS) and passed every
check at the top but ``record``, whose setup figure (+0.757 ns) had moved from the recorded
+0.119 ns by more than the record allows; the release run records again.

Beamformer inputs
-----------------

``make input-hold-report`` style counts (``scripts/input_hold_cells.tcl``), on the flow's own
extraction of the top at the slow corner, since neither build had the sign-off's extraction:

=============================  ===================  ===================
bf\_ fan-out                    base (1.4 code)      t2 (falling edge)
=============================  ===================  ===================
nets in the fan-out             2,137                134
hold cells                      370                  0
their delay, slow corner        150.4 ns             0
worst setup from bf\_           +0.03 ns (flow)      +1.12 ns (flow)
worst hold from bf\_            +0.56 ns (flow)      +7.16 ns (flow)
=============================  ===================  ===================

The cells were 154 ``sg13g2_dlygate4sd3_1``, 41 ``dlygate4sd2_1``, 32 ``dlygate4sd1_1``, 128
``buf_1``, 12 ``buf_2`` and 3 ``buf_4``. The release run gives the figures on the sign-off's
extraction (record 028).

The scan shift simulation of t3 first failed on chain 20: ``chain 20 shows 0 after 1441 edges,
expected 1``, 1,104 of 2,199 bits wrong. Its bench changed ``scan_in`` in the same step as the
falling edge, which the falling-edge head of the chain then raced. The bench now changes it a
quarter period after the falling edge, and all 22 chains pass.

Crosstalk check
---------------

The check's first method counted every coupling of a clock or reset net at 2 late and 0 early.
On the base layouts (no rule) it failed on hold (-0.107 ns in the partition), clk_dsp skew
0.814 ns measured from the earliest early to the latest late arrival, scan_clk insertion 2.677 ns
and glitch over 20% on 566 nets. On t3 (with the rule) it gave hold -0.121 ns at the top, scan_clk
insertion 2.805 ns at partition flops against 2.546 ns nominal, and still 482 nets over 20% with
their holding driver (worst ``scan_branch_clk_apb21812`` at 61.4%). The same run showed two faults
of the class query, both fixed before t4: the scan_clk branch behind the root muxes was missing
from the clock trunks (15 nets), and 931 tie nets to registers without a reset counted as reset
nets. A third, four partition leaves that drive only an SRAM clock pin, was fixed after t4.

A review of the plan (design review X1 to X14) and these figures changed the method to the one
the specification now gives: a factor from the slews of each coupled pair, no pessimism removal
for crosstalk on setup and recovery, skew on mid arrivals, both corners, and a single-pole
glitch estimate with the holding driver. On t4 the check takes five minutes on 8 cores and fails:

==========================================  ================  ========================================
Target under the bound (clock and reset)     t4                Limit
==========================================  ================  ========================================
recovery, worst class                        +0.680 ns         0 (nominal floor 1.0 ns: +2.917 ns)
removal, worst class                         +0.030 ns         0 (nominal floor 0.2 ns: +0.273 ns)
setup, clk_dsp flat, less 0.777 ns spread    -0.459 ns         0
hold, top and flat, slow / fast              -0.299 / -0.182   0
clk_dsp skew                                 0.849 ns          0.7 ns
clk_bf skew                                  0.583 ns          0.5 ns
scan_clk skew / insertion at top flops       0.911 / 2.910     0.5 / 2.7 ns
nets over 20% with their holding driver      9 (29.3%)         none
==========================================  ================  ========================================

The worst spread and the worst hold lie in the output queue's entry 5. Its registers hang on
the free-running clk_dsp branch of the top, whose stem was scheduled to 2.30 ns (section Insertion
budget) with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` stages. Those drive 14 fF of coupling with
0.18 to 0.23 ns edges, so nearly every neighbour is faster and takes the factor's limit of 3, and
the stem's ``buf_16`` trunk ``clknet_7_0_0__0995_`` carries 114 fF of coupling (51% of its
capacitance). scan_clk's insertion comes mostly from its ``sg13g2_buf_2`` delay chains, whose slow
edges take the limit in the same way. The rule lowered the trunks' side coupling, but much of what
is left is to wires on the layers above and below, which spacing does not reach. Fixes that would
follow: schedule the stems with strong cells and delay elsewhere, route the long clk_dsp stems on
TopMetal1 or shielded, and put the leaves on the rule too. None was tried in this release.

Three more trials, after the release run had started from the t4 code, looked for the cause of
the misses. They were judged by the crosstalk check alone (t5 also by the top's sign-off slack
and clocks checks, setup +0.753 ns and hold +0.084 ns) and none of them was taken:

==========================================  ================  ================  ================
Target under the bound                       t5                t6                t7
==========================================  ================  ================  ================
change against t4                            top tree of       t5, scan_clk      t6, clock nets
                                             ``buf_4`` to      delay chains      on Metal4 to
                                             ``buf_16``        of ``buf_4``      TopMetal1
setup, clk_dsp flat, after the spread        -0.348 ns         -0.361 ns         -0.425 ns
hold, flat, slow / fast                      -0.092 / -0.067   -0.013 / -0.053   -0.287 / -0.175
clk_dsp skew                                 0.865 ns          0.870 ns          1.019 ns
scan_clk insertion at top flops              2.917 ns          2.920 ns          3.051 ns
nets over 20% with their holding driver      9                 11                14
==========================================  ================  ================  ================

A tree builder limited to ``buf_4`` and up at the top (t5) took the ``buf_1`` and ``buf_2`` stages
out of the clk_dsp stems and brought hold under the bound from -0.299 to -0.092 ns. The latest
scan_clk register under the bound, ``u_dealer_stage0.sample_data[62]``, moved from 2.581 ns
nominal to 2.917 ns: its path runs down the processing branch's trunk, whose nets
``clknet_2_0_0__0992_``, ``clknet_3_0__f__0992_`` and ``clknet_4_0_0__0992_`` carry 134, 82 and
87 fF of coupling behind ``buf_16`` drivers, mostly to crossing wires. Raising the clock nets to
Metal4 and up (t7) made the check worse and left the top's hold ECO stopped by a hold miss in
front of a kept scan-output buffer (``RSZ-3017`` on ``scan_out_buffer_21/A``), so its figures are
of the layout before the ECO.

After the release run two partition trials looked at the scan_clk miss at partition flops
(2.731 ns against 2.7 ns in the release run), each timed flat with the release run's top on the
sign-off's extraction of the trial partition:

=======  =================================  ===================  ==========================
Trial    Partition trunk rule               scan_clk, partition  Partition sign-off
                                                                 setup / hold
=======  =================================  ===================  ==========================
t8       0.2 um wide, 0.42 um apart         2.624 ns (own top)   +0.066 / +0.072 ns
t9       0.3 um wide, 0.42 um apart         2.707 ns             +0.396 / +0.043 ns
=======  =================================  ===================  ==========================

t8's setup miss is the enable of ``u_corner_turn.u_write_data_gate`` from ``rst_n``. Neither trial
meets both limits, and the step from 0.4 to 0.3 um gained 24 ps while 0.2 um gained 107 ps on a
different tree, so the width is not the whole cause; it was not pursued further in this release.
