Release 1.1
===========

Release 1.1 is a layout revision of both levels with the RTL of 1.0: the rows stand inside the
outline (record 016), the clk_dsp reset is a tree built by script at both levels, and the top's
clk_dsp registers are scheduled to 2.5 ns (record 018). Its code commit is ``3f5fe32``.

The run
-------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``3f5fe32`` with
an empty ``build/``, which rebuilt both levels to GDS, signed off the partition and then the top
with ``--record``, and ran ``make checks`` and ``make handoff-checks`` on the same layouts (exit
0, 95 min of wall time on 15 cores, beside other work). The locked limits were not beside the
clone during that run, so its ``lock`` check was not applicable at both levels. Once the partition
had passed, ``signoff run --release`` ran on each level with its own ``--out`` and with the locked
limits beside the clone, the partition beside the top's record run and the top beside the
project's checks.

==========================================  ======================  ======================
Run                                         vdp_partition           vdp_top
==========================================  ======================  ======================
``signoff run --record``                    SIGNOFF PASS, 28        SIGNOFF PASS, 29
                                            checks (lock, frozen,   checks (lock, frozen,
                                            rebuilt, levels,        rebuilt, faults and
                                            faults and record not   record not applicable),
                                            applicable)             DRC 2,078 s, LVS 629 s
``signoff run --release``                   SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                            checks, record 29 of    checks, record 47 of
                                            29, 18.8 min            47, 19.7 min
==========================================  ======================  ======================

The last lines of the two release runs::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vdp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS vdp_top: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` holds both levels' rows of the record run. The layouts equal those of the
trial build of ``a23a18e`` (record 018) in every flat figure, as the flow runs with a fixed
thread count.

Project checks on the same layouts
----------------------------------

Every project check passed: four-state reset (RTL and netlists), scan shift through 4 partition
and 22 top chains, flat timing in func and shift at slow and fast, the clock trees, utilization
and channels, the stop-restart figures and the IR feed points. The hand-off checks passed: the hand-off SDC alone gave the same 4,677 worst-path
figures as the project's SDC (894, 942, 1,341 and 1,500 for the partition's and the top's func
and shift), both abstracts equal their layouts, both GDS lie inside their outlines, and the top's
Liberty is within -0.52 to +0.075 ns of flat timing at the three corners (456 figures each)::

   check_gds_outline: PASS vdp_partition
   check_gds_outline: PASS vdp_top
   liberty_compare: PASS slow: 456 figures within -0.52 to +0.075 ns

=============================================  ==============================================
Figure                                         Release run of ``3f5fe32``
=============================================  ==============================================
flat setup, slow, func                         +0.397 ns (``u_partition2/u_power_log.power[35]``)
flat hold, fast                                +0.079 ns (clk_bf), +0.091 ns (clk_dsp)
flat recovery, worst reset class, slow         +3.712 ns (clk_dsp synchronizer, partitions)
flat removal, worst reset class, fast          +0.243 ns (clk_apb), clk_dsp +0.496 ns
clk_dsp latest late arrival, top / partition   2.675 / 2.817 ns (limits 3.0 / 5.0 ns)
clk_dsp skew over both levels                  0.321 ns (limit 0.7 ns)
clk_dsp latest at the top, hand-off SPEF       2.646 ns (``make handoff-figures``)
partition utilization                          53.94% (52% target, the check allows 2 points)
channels                                       29.76 um
IR drop                                        partition 0.076% (0.915 mV), top 0.064% (0.762 mV)
=============================================  ==============================================

Partition utilization rose from 52.54% to 53.94%: 0.08 points from the row ends and the rest from
the reset trees' larger buffers and repair (569,580 um2 of cells against 555,636 um2).

Worst paths
-----------

.. include:: 020-release-1.1-worst-paths.inc

Timers
------

``make check-timers TIMERS_BUILD=...`` on the release build read the top's func slow scene in
OpenSTA and in the layout tool with the sign-off's netlist, extraction, written constraints and
Liberty. OpenSTA equals the sign-off's timer within 0.000001 ns at all 15,445 clk_dsp endpoints,
and the layout tool reads -0.211 to +0.022 ns from it, its lower readings at the output ports as
in 1.0 (record 019). The 0.23 ns between the timers that runs/013 reported on an earlier top came
from sessions that read the kit's later Liberty revision (record 018), which the comparison here
does not use, so it is not repeated on this layout.

.. include:: 020-release-1.1-timers.inc

Equivalence
-----------

The sign-off's ``rtl`` check proves each level's synthesized netlist against the RTL except for
register next states that its solver left undecided, which it compares in 64 random runs of
20,000 cycles with no difference. That is evidence, not a proof: 588 of 12,844 compare points of
the partition (592 in 1.0) and 84 of 27,018 of the top rest on it. At the top they are bits of
``u_lane0.product`` to ``u_lane3.product`` (21 each). At the partition they are bits of
``u_power_log`` (``imag_cross``, ``real_cross``, the four ``*_square`` registers,
``moment_high``, ``moment_low``, ``moment_sum``, ``power``), ``u_ssb_window`` (``imag_high``,
``imag_low``, ``real_high``, ``real_low``, ``ssb_real[13]``), the twiddle multipliers of transform
stages 0 and 1 (``common_*``, ``imag_*``, ``real_*``, ``out_*``) and ``u_window_weight``
(``blackman_b``, ``hamming_b``). The names are in ``signoff/LEVEL/rtl/points.txt`` of the run.
The ``equiv`` check of the layout netlists against the synthesized ones is a full proof.

After the release
-----------------

``make handoff-figures``, which ``make signoff`` does not run, stopped on the release build: its
script read the flow platform's Liberty through a setting with a default, which its own reader
did not take. The reader now takes one (after ``3f5fe32``), and the figures above come from it on
the release build.

The commits after ``3f5fe32`` add the specification's first-marker time and record latency and
the testbench checks of both (record 017), which catch partition mutant 101 and top mutant 106,
and this record, the README and the pictures. The RTL and the layout scripts are unchanged. The
testbench change was run through the sign-off's mutant, bench and coverage checks of both levels
and through CI, not through a whole sign-off.
