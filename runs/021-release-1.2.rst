Release 1.2: area recovery
==========================

Release 1.2 brings the partition back under the utilization that its outline was derived for,
with the RTL, the testbench, the outline, the channels, the pins, the power grid, the floorplan
and the clock structure of 1.1. Its code commit is ``5a24e57``. The release run is of
``aeeb461``, whose two later commits change only the tools' notes and the specification's text.
The partition's utilization is 50.27% on the release run's layout (1.1: 53.94%), and the
utilization check now fails above 52.0% with no allowance.

The run
-------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``aeeb461``
with an empty ``build/`` and the locked files beside the clone, so that ``lock`` ran in the record
run at both levels. It rebuilt both levels to GDS, signed off the partition and then the top with
``--record``, and ran ``make checks`` and ``make handoff-checks`` on the same layouts.
``signoff run --release`` then ran on each level with its own ``--out``, the partition beside the
top's record run and the top beside the project's checks.

==========================================  ======================  ======================
Run                                         vdp_partition           vdp_top
==========================================  ======================  ======================
``signoff run --record``                    SIGNOFF PASS, 29        SIGNOFF PASS, 30
                                            checks (frozen,         checks (frozen,
                                            rebuilt, levels,        rebuilt, faults and
                                            faults and record not   record not applicable),
                                            applicable), ``lock``   ``lock`` passed, DRC
                                            passed, DRC 863 s, LVS  2,224 s, LVS 747 s
                                            512 s
``signoff run --release``                   SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                            checks, record 29 of    checks, record 47 of
                                            29, about 12.5 min      47, 22.1 min
==========================================  ======================  ======================

The record run (build, both sign-offs, the project's checks and the hand-off checks) took
103 min of wall time on 15 cores, beside other work. The last lines of the two release runs::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vdp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS vdp_top: 31 passed; not applicable: frozen, rebuilt, faults

``runs/signoff.csv`` holds both levels' rows of the record run.

Where the area is
-----------------

``make area-report`` (``scripts/area_power.py``) sorts every standard cell of a finished build
by class, by the flow step that inserted it and, for logic and registers, by unit. It also gives
the area of cells with setup slack to spare at the slow corner and the workload power of the
sign-off by the same classes. Its full tables for both levels and both releases are generated
files beside this record: ``021-area-1.1-vdp_partition.rst``, ``021-area-1.1-vdp_top.rst``,
``021-area-1.2-vdp_partition.rst`` and ``021-area-1.2-vdp_top.rst``. The 1.1 tables come from a
rebuild of ``3f5fe32`` whose sign-off figures equal record 020's (cell area, slack and power), with
the sign-off's power and parasitics checks run on it, and the 1.2 tables from the release run.
The 1.0 column below comes from the same report on a rebuild of ``aa1e808``, whose tables were not
kept. The partition by class, in um2:

=======================  ===========  ===========  ===========
Class                    1.0          1.1          1.2
=======================  ===========  ===========  ===========
flops                    267,755      267,740      246,613
clock gates              185          185          185
clock-tree buffers       12,229       12,548       10,622
reset-tree buffers       0            20,407       10,204
design repair            24,923       17,888       17,175
setup repair             4,407        5,541        5,365
hold repair              8,043        7,923        3,026
antenna diodes           501          501          506
tie cells                6,096        6,111        6,096
scan glue                109          109          109
logic                    231,389      230,627      230,901
standard cells           555,636      569,580      530,803
utilization              52.54%       53.94%       50.27%
=======================  ===========  ===========  ===========

Logic by unit stays within 1% between 1.1 and 1.2 in every unit (the generated tables give each
transform stage apart from its twiddle multiplier). The largest are the twiddle multipliers of
stages 0 and 1 (42,136 and 40,508 um2 in 1.1), power and log (32,129), the transform stages
without their multipliers (24,210 and 24,066) and the SSB former (22,695). At the top, flops are
64.5% of the strip's cells in 1.1 (612,429 of 949,483 um2) and logic 19.2%.

Causes of the rise
~~~~~~~~~~~~~~~~~~

The outline was derived for 533,470 um2 placed and 549,778 um2 final (section Outline from the
utilization of the specification). Release 1.1 measured 538,739 um2 after resizing and 569,580
um2 final, 19,802 um2 over the derived figure. Its three largest causes:

1. The reset trees of 1.1 (record 018): 20,407 um2 of buffers, of which 174 level buffers and 72
   trunk, tap and repeater buffers were ``sg13g2_buf_16`` (11,159 um2) and 634 leaves
   ``sg13g2_buf_4``. Against 1.0 they replaced 7,035 um2 of design repair on the reset net, a
   net rise of 13,372 um2.
2. Placement: 5,269 um2 more after resizing than the derivation's run, from the repair that
   timing-driven global placement keeps (22,143 um2 added there in 1.1), within the
   run-to-run spread of 0.8% that record 007 measured.
3. Setup repair after the clock tree: 1,134 um2 more than in 1.0.

Three items were in the derived area already, and so in the outline, but serve no function. Every
flop of both levels became ``sg13g2_sdfrbp_1`` at the scan swap, though synthesis maps every flop
to ``sg13g2_dfrbpq_*`` and no ``Q_N`` drives anything: ``sg13g2_sdfrbpq_1`` is 5.44 um2 smaller,
21,127 um2 over the partition's 3,882 flops. Hold repair worked to 0.15 ns at every register to
cover a correlation gap at the SRAM inputs, and 584 of its 813 buffers in 1.1 drive a scan input
(``SCD``) between neighbouring flops of a chain. And 828 of the 842 tie cells hold the SRAMs' test
and mask inputs, one tie cell a pin.

At the slow corner, cells above drive 1 with more than 1 ns of setup slack held 37,950 um2 of the
partition in 1.1. Of that, 31,155 um2 are clock-tree and reset-tree buffers, which are sized for
slew and insertion, not for slack, 3,713 um2 repair buffers, 1,742 um2 flops and 1,341 um2 logic.
Synthesis maps the logic almost entirely at drive 1, so sizing has little to give back. At the top
the same figure is 70,783 um2, of which 4,917 um2 logic.

The utilization check
---------------------

``scripts/utilization_channels.py`` now fails above 52.0%, with no allowance. On the release
1.1 layout::

   utilization_channels: standard cells 569580 um2 over free rows 1055885 um2: utilization 53.94%
   utilization_channels: FAIL utilization 53.94% is above 52.0%
   utilization_channels: FAIL (vdp_partition)

On the release 1.2 layout::

   utilization_channels: 71286 components, 660 rows
   utilization_channels: 4 macros, 4 hard blockages, 37885 fill, tap and decap cells left out
   utilization_channels: standard cells 530803 um2 over free rows 1055885 um2: utilization 50.27%
   utilization_channels: PASS (vdp_partition)

The 1.1 figure is from the same check on a rebuild of ``3f5fe32`` (the same layout: its
partition sign-off figures equal record 020's), the 1.2 figure from the release run's ``make
checks``.

Recovery steps
--------------

Each step was judged at global route on the partition, in run folders of its own on the working
tree before its commit, and then in whole builds (``c1`` to ``c4``) with partial sign-off runs of
the timing, electrical and parasitics checks and the flat check. Figures are the partition's
standard-cell area in um2 and the flow's own worst slack at global route.

==============================================  =========  ===========  =========  ============
Trial                                           Area, GR   Change       Setup, GR  Hold buffers
==============================================  =========  ===========  =========  ============
``base``: settings of 1.1                       569,580    \-           +0.003     719 + 88
``lib13``: synthesis on 0.1.3 alone             572,726    +3,146       +0.020     740 + 152
``s1``: Q-only scan flops                       546,757    -22,823      +0.077 ft  479 + 95
``r1``: s1, leaves buf_2, level 1 buf_8         541,337    -5,420       +0.079 ft  531 + 68
``r2``: s1, leaves buf_2, buf_4, buf_8,         537,921    -8,836       +0.089 ft  589 + 86
repeaters buf_8
``r3``: as r2 with leaves buf_1                 535,985    -10,772      +0.081 ft  459 + 134
``h15``: r2, shared ties, SRAM uncertainty      534,911    -3,010       +0.011 ft  479 + 87
``h08``: h15, hold margin 0.08 ns               531,937    -2,974       +0.012 ft  173 + 31
``h05``: h15, hold margin 0.05 ns               531,906    -3,005       +0.011 ft  181 + 43
``c1``: h08 with synthesis on 0.1.3, to GDS     530,966    final        +0.023 ft  159 + 100
``c3``: c1 with size recovery, to GDS           530,803    -164         +0.023 ft  159 + 100
==============================================  =========  ===========  =========  ============

"ft" marks the ``test_mode`` to ``scan_out`` feedthrough that only the flow's constraints time.

Synthesis library
   Synthesis now maps with the flow platform's Liberty (revision 0.1.3), which the layout flow and
   the sign-off time with. The synthesized partition grew by 280 um2 (1,032,551 to 1,032,830
   um2 with the SRAMs). The later layout difference of ``lib13`` (+3,146 um2) is the repair of a
   slightly different netlist, not a trend: in the whole build the partition ended at 530,966 um2
   against 531,937 um2 for the same settings on 0.1.4 at global route.

Scan flops
   ``flow/common/scan_swap.tcl`` gives a flop ``sg13g2_sdfrbpq_1`` unless its ``Q_N`` drives a
   load. Every flop of both levels qualifies. The partition gave back 22,823 um2 at global route
   and 21,127 um2 of flops on the final layout; the top's flops went from 612,429 to 564,144 um2
   (-48,285). The ``Q`` timing of the two flop cells was not compared apart from the layouts'
   own timing, which the margins below give.

Reset trees
   Recovery at the slow corner is set by the trunk and the repeaters on the longest branch: the
   flow's estimate of the partition's worst recovery moved from +1.48 ns (``s1``) to +1.45,
   +1.49 and +1.37 ns for ``r1``, ``r2`` and ``r3``, and removal at the fast corner from +0.08 to
   +0.18, +0.22 and +0.15 ns. ``r2`` was taken, which keeps every slew on the worst path under
   0.1 ns at the slow corner; ``r3`` gave 1,936 um2 more for 0.12 ns of recovery. The trees went
   from 20,407 to 10,204 um2 at the partition. At the top the smaller trees and the faster scan
   flops cut the flat fast removal of the top's clk_dsp registers to +0.438 ns (``c3``), under
   1.1's margin, so the top's tree now leaves the synchronizer through ``sg13g2_dlygate4sd3_1``
   and ``sg13g2_buf_16`` in series (``RESET_TREE_ROOT_CELLS``), which brought it to +0.643 ns
   (``c4``) and still leaves over 3 ns of flat recovery at the slow corner.

Hold repair
   Repair now keeps 0.08 ns of hold at the registers, and the flow constraints give the SRAM
   clock pins a hold uncertainty of 0.15 ns in place of 0.05 ns, so that the SRAM inputs keep the
   0.10 ns more that the correlation gap needs. Hold buffers went from 479 + 87 to 173 + 31
   (2,974 um2) at global route, and 0.05 ns gave no more. On the final layout hold repair holds
   3,026 um2 (1.1: 7,923), and the partition's sign-off hold is +0.088 ns (1.1: +0.129 ns).
   The rest of the hold buffers were not replaced by useful skew: the scan inputs they guard lie
   between neighbouring flops on different leaves, and no check was made of a skew schedule.

Tie cells
   ``flow/common/tie_share.tcl`` lets neighbouring tied SRAM pins share a tie cell, up to eight
   within 40 um (828 tie cells to 140 after the floorplan). The layout tool's design repair at
   the resizing step gives each pin its tie cell back (``RSZ-9912``, "Tie cells held too many
   pins or too much wire: added 688"), so the final layout holds 840 tie cells as 1.1 did, and
   this step gave nothing. The ``h15`` figure above mixes the tie step with the SRAM uncertainty
   and placement noise. The script stays in the flow with no effect, and the commit that added it
   claims a saving that the final layout does not show.

Size recovery
   ``flow/common/size_recovery.tcl`` runs after detailed routing at the partition. On the
   extracted wires, scaled by 1.12 and 0.88 for the slow and fast corners, it gives each cell above
   drive 1 with at least 1 ns of setup slack the smallest drive that keeps 0.5 ns of setup, the
   hold margin and 0.3 ns of slew, leaves drivers of SRAM pins and clock and kept cells alone,
   routes the touched nets again and reports setup and hold after it. A first version without the
   slew bound and the SRAM rule resized 289 cells (1,250 um2) and failed the sign-off's slew
   check at the SRAM data inputs (0.924 ns against 0.595 ns) and its capacitance check (327.5 fF
   against 300 fF). The kept version resized 47 of 168 candidates, from 501 to 337 um2; setup
   +0.014 ns and hold +0.002 ns before, +0.014 and +0.003 ns after, both on flow-only or SRAM
   paths. Cells above drive 1 with more than 1 ns of setup slack now hold 47 um2 of logic (1.1:
   1,341 um2). The top has no size recovery: its flow constraints hold ``test_mode`` low, so a
   resize cannot be judged in scan shift, and a trial (1,913 um2 given back) left 148 register
   inputs under the top's hold ECO margin instead of 37, one of them behind a kept scan buffer
   that stopped the ECO.

RTL
   No logic was found that serves no function, and the RTL is unchanged.

Margins
-------

Every figure of 1.2 is from the release run (sign-off reports of the record run, ``make checks``
and ``make handoff-figures`` on its layouts); every figure of 1.1 from record 020, whose worst
paths are in ``020-release-1.1-worst-paths.inc``. The worst paths of 1.2 are generated the same
way below. Slack in ns.

=================================================  ===========  ===========  ==================
Figure                                             1.1          1.2          Bound of this job
=================================================  ===========  ===========  ==================
setup, slow, func: partition / top sign-off        +0.397 /     +0.323 /     0.1 or more
                                                   +0.680       +0.379
setup, slow, shift: partition / top sign-off       +18.499 /    +18.439 /    0.1 or more
                                                   +12.702      +12.428
flat setup, slow, func / shift                     +0.397 /     +0.323 /     0.1 or more
                                                   +12.564      +12.320
hold, fast: partition / top sign-off               +0.129 /     +0.088 /     met
                                                   +0.079       +0.053
flat hold, fast, func / shift                      +0.079 /     +0.053 /     met
                                                   +0.084       +0.053
recovery, slow, func: partition / top sign-off     +1.626 /     +1.474 /     1.0 or more
                                                   +4.814       +4.757
flat recovery, slow, worst class: func / shift     +3.712 /     +3.338 /     1.0 or more
                                                   +14.837      +13.184
flat removal, fast, clk_dsp / worst class          +0.496 /     +0.643 /     no less than 1.1
                                                   +0.243       +0.258
removal, fast, func: partition / top sign-off      +0.168 /     +0.214 /     met
                                                   +0.243       +0.258
clk_dsp latest late arrival, top / partition       2.675 /      2.679 /      2.95 / 5.0
                                                   2.817        2.835
clk_dsp at the top on the hand-off SPEF            2.646        2.615        2.95
clk_dsp skew over both levels                      0.321        0.286        0.7
clk_bf latest late arrival / skew                  1.557 /      1.475 /      2.7 / 0.5
                                                   0.104        0.071
clk_apb latest late arrival / skew                 0.915 /      0.969 /      2.7 / 0.5
                                                   0.023        0.018
IR drop, partition / top                           0.076% /     0.075% /     2% / 1%
                                                   0.064%       0.061%
channels                                           29.76 um     29.76 um     30 um
=================================================  ===========  ===========  ==================

The flat recovery classes at the slow corner in func are the top's clk_dsp registers +4.760 ns,
clk_bf +8.512, clk_apb +15.702 and the partitions' registers +3.338; in shift the top's +13.184
and the partitions' +16.422. The flat hold at the fast corner fell from +0.079 ns (clk_bf) to
+0.053 ns at a scan input of the top (``u_lane3.address_row_minus[15]``, ``SCD``); the top's own
sign-off reads the same +0.053 ns there. The top's hold repair settings are those of 1.1, and
the new scan flop cell and the smaller trees changed the layout that it repaired. The flat
clock-tree check of 1.1 was run again on the rebuild of ``3f5fe32`` and gave the figures above.

The project's checks passed on the release layouts: four-state reset (RTL and netlists), scan
shift through 4 partition and 22 top chains, flat timing in func and shift at slow and fast, the
clock trees, utilization and channels, the stop-restart figures (60 and 60 stops in 37,159
cycles, 1,280 records, 0 lost, repeated or wrong, 0 FIFO overflows, acknowledge within 6 edges)
and the IR feed points. The hand-off checks passed. The hand-off SDC alone gave the same 4,677
worst-path figures as the project's SDC (894, 942, 1,341 and 1,500 for the partition's and the
top's func and shift), both abstracts equal their layouts, both GDS lie inside their outlines,
and the top's Liberty is within its tolerance of flat timing at the three corners (456 figures each)::

   check_gds_outline: PASS vdp_partition
   check_gds_outline: PASS vdp_top
   liberty_compare: PASS slow: 456 figures within -0.52 to +0.075 ns

Refresh stays at 2,048 cycles (the sign-off's ``bench_refresh_cycles``). The locked testbench
ran unchanged: ``lock`` passed at both levels in the record run and in both release runs.

Worst paths
~~~~~~~~~~~

.. include:: 021-release-1.2-worst-paths.inc

Flat setup on the kit's later Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-kit-liberty`` times the release layouts flat in func at the slow corner with
the kit's standard-cell Liberty of revision 0.1.4, which neither the layout flow nor the sign-off
reads. It fails, as on 1.1, and by more::

   clk_dsp   setup        -0.122  u_partition0/u_power_log.power_sum[37]$_DFFE_PN0P_/D (setup, FAIL)
   flat_timing: FAIL (1 timing and 0 clock tree problems, mode func, corner slow)

1.1 read -0.030 ns there (record 018). The partition's worst path on 0.1.3 has +0.323 ns in 1.2
against +0.397 ns in 1.1, and 0.1.4 reads that path about 6% slower. The README keeps this as a
weakness.

Power
-----

The sign-off's power check on the same workload (test ``workload``, func mode, typical corner,
activity from a run without cell delays), split by ``make area-report`` from the check's
per-instance figures. 1.1 is the rebuild of ``3f5fe32``, whose power figures equal record 020's
(40.252 mW and 196.768 mW); 1.2 is the release run. In mW:

=====================================  ==========  ==========  ==========
Group                                  1.1         1.2         Change
=====================================  ==========  ==========  ==========
Partition: clock tree                  7.647       6.785       -0.862
Partition: registers                   23.162      20.305      -2.857
Partition: logic                       7.484       7.426       -0.058
Partition: SRAMs                       0.670       0.670       0.000
Partition: repair buffers              1.289       1.150       -0.139
Partition: reset tree                  0.001       0.000       -0.001
Partition: total                       40.252      36.335      -3.917
Top's own cells: clock tree            10.427       9.651       -0.776
Top's own cells: registers             21.821      21.749      -0.072
Top's own cells: logic                 0.868       0.891       +0.023
Top's own cells: repair buffers        2.644       2.511       -0.133
Top's own cells: total                 35.760      34.801      -0.959
Top with the four partitions           196.768     180.141     -16.627
=====================================  ==========  ==========  ==========

No group rose beyond 0.05 mW. The power was measured on the release layouts only, not after
each step, so what each step saved is read from the groups that only that step changed:

- Q-only scan flops: the partition's registers, -2.857 mW (the flops' internal power while their
  data toggles; the top's registers, mostly held by their clock gates, changed little). The
  clock tree built on them is smaller at both levels: -0.862 mW at the partition, the top's
  change is in the table.
- Hold margin and repair: the repair buffers, -0.139 mW at the partition.
- Reset trees: nothing measurable; the reset does not toggle in the workload, and their leakage
  fell from 0.5 to 0.2 uW.
- Synthesis on 0.1.3 and size recovery: the partition's logic, -0.058 mW together; the two were
  not measured apart.
- Tie sharing: nothing (it gave no cells back).

What failed or was not checked
------------------------------

- Tie sharing gave nothing on the final layout (above); the commit that added it states 5,000 um2
  that the final layout does not show.
- The hold buffers that remain were not weighed against useful skew or slower cells; no skew
  schedule was built or checked.
- The top has no size recovery (above). Its logic above drive 1 with more than 1 ns of setup
  slack rose from 4,917 to 6,936 um2, which nothing gives back.
- The flat hold at the fast corner fell from +0.079 to +0.053 ns (top scan inputs); it is met,
  and the top's hold repair was not retuned.
- Power was measured on the two releases' layouts only. What each step saved is read from the
  classes that only it changed, not measured step by step.
- The partition's own sign-off recovery at the slow corner is lower than in 1.1 by design of the
  smaller trees (figures under Margins); it stays above the 1.0 ns floor.
- On the kit's later Liberty (0.1.4), which no sign-off reads, the flat setup is -0.122 ns and
  ``make check-flat-kit-liberty`` fails; in 1.1 it was -0.030 ns.
- Crosstalk on the long reset nets is not measured by any check; the 1.0 ns recovery floor stands
  in for it.
- The intermediate commit ``f9bb18f`` (reset tree cells per level) was not built on its own; the
  settings that use it came in ``7f15406``.
- The 1.0 column of the area table comes from ``make area-report`` on a rebuild of ``aa1e808``
  whose generated tables were not kept; the 1.1 and 1.2 columns are the committed tables.
