Release 1.3: the kit's Liberty and the scan clock
=================================================

Release 1.3 closes the block on the kit's own standard-cell Liberty, revision 0.1.4, in every
step, and brings scan_clk within the 2.7 ns of insertion and 0.5 ns of skew that the requirements
give every clock other than clk_dsp. The RTL, the testbench, the outline, the channels, the pins
and the power grid are those of 1.2. The release run is of commit ``ffc1159``.

The run
-------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``ffc1159`` with
an empty ``build/`` and the locked files beside the clone, so that ``lock`` ran in the record run
at both levels. It rebuilt both levels to GDS, signed off the partition and then the top with
``--record``, and ran ``make checks`` and ``make handoff-checks`` on the same layouts.
``signoff run --release`` then ran on each level with its own ``--out``.

==========================================  ======================  ======================
Run                                         vdp_partition           vdp_top
==========================================  ======================  ======================
``signoff run --record``                    SIGNOFF PASS, 29        SIGNOFF PASS, 30
                                            checks (frozen,         checks (frozen,
                                            rebuilt, levels,        rebuilt, faults and
                                            faults and record not   record not applicable),
                                            applicable), ``lock``   ``lock`` passed, DRC
                                            passed, DRC 832 s, LVS  2,069 s, LVS 692 s
                                            385 s
``signoff run --release``                   SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                            checks, record 29 of    checks, record 47 of
                                            29, 13.9 min            47, 21.8 min
==========================================  ======================  ======================

The partition's ``--release`` run went beside the top's record run, and the top's beside the
project's checks. The last lines of the two release runs::

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vdp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS vdp_top: 31 passed; not applicable: frozen, rebuilt, faults

The record run (build, both sign-offs, the project's checks and the hand-off checks) took
104 min of wall time on 15 cores, beside other work (``exit=0``).

``runs/signoff.csv`` holds both levels' rows of the record run.

Repeat. The same ``make signoff SIGNOFF_FLAGS=--record`` ran once more from a clean clone of
``ffc1159`` with an empty ``build/`` and the locked files beside it, after the machine had been
restarted (110 min of wall time, ``exit=0``, beside a CI run). Both levels ended in SIGNOFF PASS
(29 and 30 checks, ``lock`` passed), the ``runs/signoff.csv`` that it wrote equals the committed
one byte for byte, and ``make checks`` and ``make handoff-checks`` passed with the same figures:
clock-tree check, flat slack of every clock, scan chains, IR drop and hand-off check counts. The
integration notes' reset classes, IR figures and scan chain positions were read from this repeat,
since the release run's build folder was gone; ``signoff run --release`` was not run again.

1. One library revision
-----------------------

Synthesis (``tools/tools.mk``), the layout flow (``flow/common/liberty.mk``, which both levels'
settings include ahead of the flow platform's defaults), the flat, hand-off and area scripts and
both levels' sign-off (three ``[[corner]]`` entries with the kit's files as ``lib``) read the
kit's standard-cell Liberty 0.1.4 at the slow, typical and fast corners. The SRAM's views were
the kit's already. The sign-off's ``corners`` check reads each corner as the one it claims to be
on the release run's layouts: the slow corner at 1.08 V against the typical corner's 1.2 V, no
file that does not suit a slow corner with max RC (and likewise for typical and fast), and cells
2.27 times as slow at the slow corner as at the fast one. Each level's ``sta.tcl`` reads
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib`` and its
typical and fast twins. The hand-off views name the revision (a comment at the head of each
Liberty view and a line in each SDC header), and the integration notes state it.

What differs. ``scripts/liberty_revisions.py`` compared the two revisions on every cell of the
1.2 layouts (record 022, generated): no delay, output transition, setup, hold, recovery or
removal table of the design's cells changed by more than 0.23%, power tables by class means of
0.013% at most, and no cell's pins, area, function or arcs. What changed is the pin capacitance:
0.1.3 gives one value per pin, 0.1.4 a range, whose upper end is on average 10.1% above the old
value and whose lower end 11.6% below it. Setup analysis loads every net with the upper end and
hold analysis with the lower end. Timed alone at the slow corner with ideal clocks, the partition's
worst path to ``u_power_log.power_sum[37]`` arrived at 7.381 ns on 0.1.3, at 7.381 ns on 0.1.4
with its ranges set to their nominal value, and at 7.805 ns on 0.1.4 as shipped: the ranges make
the whole difference.

The 1.2 release layouts on 0.1.4, timed by each level's sign-off configuration with the new corner
entries (``--only timing``, own ``--out``; the top with the partition's 1.2 views):

=================================  ==================  ==================
Level, sign-off                    1.2 on 0.1.3        1.2 on 0.1.4
=================================  ==================  ==================
partition setup (slow)             +0.323 ns           -0.122 ns, 3 of 8,051 endpoints, ``u_power_log.power_sum[37]``
partition hold (fast)              +0.088 ns           +0.077 ns
top setup (slow)                   +0.379 ns           +0.101 ns
top hold (fast)                    +0.053 ns           +0.016 ns
=================================  ==================  ==================

The partition's worst setup slack by class of endpoint at the slow corner (func), from the
sign-off's ``sta.tsv``:

==========================  ===========  ===========  ===========
Class                       1.2, 0.1.3   1.2, 0.1.4   1.3, 0.1.4
==========================  ===========  ===========  ===========
power and log               +0.323       -0.122       +0.364
twiddle multipliers         +0.485       +0.159       +0.570
corner turn and bank mux    +0.389       +0.159       +0.398
other transform stages      +0.555       +0.137       +0.589
other units                 +0.363       +0.139       +0.761
==========================  ===========  ===========  ===========

``make checks`` keeps flat timing on the flow platform's 0.1.3 (``check-flat-platform-liberty``,
func and shift at slow and fast), since chip integration may time with that copy.

2. Closure on 0.1.4
-------------------

Every class lost 0.3 to 0.45 ns on 0.1.4, because every net grew by the upper end of its pins'
capacitance range, not because of one structure. The accumulator of ``u_power_log`` was the one
class below zero. Its adder was built by synthesis on 0.1.3's loads: synthesis shapes each carry
network by the timing it sees, and saw 0.45 ns more than 0.1.4 gives. With synthesis and every
timing-driven step of the layout on 0.1.4, the same RTL builds a wider carry network where the
time is short, and the class comes back to +0.364 ns. No RTL was changed.

Two further misses appeared on the way and were fixed at their cause:

* With no setup margin in the partition's repair, a weak repair buffer (``sg13g2_buf_1``) on the
  long wire from ``sample_valid`` read 0.83 ns on the sign-off's extraction and left +0.037 ns
  of setup at the sign-off (trial a3). The partition's repair now keeps 0.15 ns on the layout
  tool's estimate, which gave +0.195 ns there (trial a4) for 0.1 points of utilization.
* The lower end of 0.1.4's capacitance ranges speeds every early path, and the partition's
  sign-off removal at the fast corner fell from +0.214 ns (1.2) to +0.142 ns (trial a4), under the
  0.2 ns floor, on registers of the corner turn whose reset pins lay four buffers behind
  ``rst_n``. The reset tree now puts a second buffer after the port's and hangs the branches
  beside the port on the first trunk buffer: removal +0.263 ns and recovery +1.347 ns at the
  partition's sign-off (trial a10). A delay cell at the root gave +0.416 ns of removal but left
  only +0.596 ns of recovery, and two or three buffers at the root gave +0.206 and +0.224 ns of
  removal for +1.338 and +1.208 ns of recovery (trials a5 to a8).

3. The scan clock
-----------------

The clock-tree check (``scripts/clock_tree.tcl``) measures scan_clk in ``shift`` over every
register of both levels, SRAM clock pins left out, against 2.7 ns and 0.5 ns, and fails an
insertion within 50 ps of its limit. On the 1.2 release layouts it fails::

   scan_clk partition  15528     3.113     3.289     3.458     2.700  insertion MISSED
   scan_clk top         8876     2.462     3.140     3.302     2.700  insertion MISSED
   scan_clk both       24404     2.462     3.289         -     0.500  skew 0.828 MISSED

Where the 3.46 ns came from, on the latest partition register of 1.2 (late arrivals, slow):

=============================================================  ==========
Point                                                          1.2
=============================================================  ==========
scan_clk port buffer (``sg13g2_buf_4``, 337 fF, 0.54 ns edge)  0.472 ns
clk_dsp root mux output                                        0.948 ns
processing clock gate output                                   1.200 ns
partition's ``clk_dsp`` pin (top trunk, three stages)          1.905 ns
end of the partition's trunk                                   2.214 ns
register (six levels of tree)                                  3.403 ns
=============================================================  ==========

The weak port buffer drove the long wires to all three root muxes and cost about 0.6 ns against
clk_dsp at every register, and the delay chains that match clk_bf and clk_apb to their clk_dsp
partners for hold in shift put those registers as far from the partitions as the skew showed.
The fixes, each judged at global route or on the routed layout's flat check:

* scan_clk's pin stands beside clk_dsp's and drives the clk_dsp mux itself, as clk_dsp's does,
  beside two branch buffers that carry the long wires to the clk_bf and clk_apb muxes. A strong
  port buffer driving all three took 45 ps more at every register.
* The top's trunk drops the tap buffer beside each partition pin, since each partition's trunk
  starts with a buffer at the pin, and keeps its branch wires from being buffered again (the tree
  builder had put two inverters on them); two root buffers drive the trunk's halves.
* The partition's tree may use inverters beside buffers. A skew bound of 0.1 ns took its latest
  register about 50 ps earlier but cost the partition 0.48 ns of setup at its sign-off, so the
  bound stays at 0.2 ns.
* The top's schedule is 2.30 ns (1.2: 2.5 ns), and the clk_bf chain aims 0.1 ns past its partners.

Trials, on each level's sign-off extraction (scan_clk latest late arrival at partition and top
registers and skew over both levels, slow; sign-off setup at the slow corner):

=========  ==================================================  ===========  ===========  ======  ==========  ==========
Trial      Change                                              scan part.   scan top     skew    part. WNS   top WNS
=========  ==================================================  ===========  ===========  ======  ==========  ==========
1.2        release layouts, 0.1.3                              3.458        3.302        0.828   +0.323      +0.379
a1         0.1.4 everywhere, scan pin beside clk_dsp, branch   2.811        2.706        0.350   +0.103      \-
a3         no tap buffers, branch wires kept, schedule 2.35    2.593        2.543        0.358   +0.037      +0.760
a11        partition reset tree for removal                    2.660        2.671        0.286   +0.364      +0.321
a12        pin drives the mux, two root buffers                2.643        2.483        0.502   +0.364      +0.804
a14        partition tree skew bound 0.1 ns                    2.513        2.593        0.324   -0.117      +0.719
eC         a12 with schedule 2.40                              2.575        2.672        0.333   +0.364      +0.448
eF         a12 with the clk_bf chain 0.1 ns past partners      2.644        2.495        0.452   +0.364      +0.759
release    as eF                                               2.644        2.495        0.452   +0.364      +0.759
=========  ==================================================  ===========  ===========  ======  ==========  ==========

Trial eA (skew bound 0.15 ns) gave 2.616, 2.575 and 0.522 ns. The laypnr runs of one setting
repeat exactly at any thread count (a10, a11 and a12 share one partition layout), so the release
run's layouts equal trial eF's. The release run gave the same figures as eF to the picosecond.

The new clock schedule was reviewed once against the requirements and the specification alone,
before the release run; its four findings (C1 to C4 in the design review) are fixed in the
specification's text.

4. Margins
----------

All figures on 0.1.4 from the release run unless the row says otherwise; sign-off figures are
each level's own, flat figures come from ``make checks`` on the sign-off's extraction.

===============================================  ======================  ======================  ==========
Margin                                           1.2 (0.1.3)             1.3                     Floor
===============================================  ======================  ======================  ==========
setup, slow, partition sign-off                  +0.323                  +0.364                  0.1
setup, slow, top sign-off                        +0.379                  +0.759                  0.1
setup, slow, flat func / shift                   +0.323 / +12.320        +0.364 / +13.043        0.1
setup, slow, flat on 0.1.3                       \-                      +0.760                  0.1
hold, fast, partition / top sign-off             +0.088 / +0.053         +0.078 / +0.084         0
hold, fast, flat func / shift                    +0.053 / \-             +0.078 / +0.078         0
hold, fast, flat on 0.1.3                        \-                      +0.105                  0
recovery, slow, partition / top sign-off         +1.474 / +4.757         +1.347 / +4.245         1.0
recovery, slow, flat worst class                 +3.338                  +2.900 (partitions)     1.0
removal, fast, partition / top sign-off          +0.214 / \-             +0.263 / +0.252         0.2
removal, fast, flat worst (func)                 +0.258 (clk_apb)        +0.255 (clk_apb)        0.2
removal, fast, flat in shift                     +0.531                  +0.318                  0.2
clk_dsp skew over both levels                    0.286                   0.303                   0.7
clk_dsp latest, partition / top flops            2.835 / 2.679           2.606 / 2.457           5.0 / 2.95
clk_bf latest and skew                           1.475 / 0.071           1.514 / 0.064           2.65 / 0.5
clk_apb latest and skew                          0.969 / 0.018           0.857 / 0.023           2.65 / 0.5
scan_clk latest, partition / top flops           3.458 / 3.302           2.644 / 2.495           2.65
scan_clk skew over both levels                   0.828                   0.452                   0.5
partition utilization                            50.27%                  50.85%                  52.0%
channels                                         29.76 um                29.76 um                30 um
IR drop, partition / top                         0.075% / 0.061%         0.066% / 0.058%         2% / 1%
===============================================  ======================  ======================  ==========

The 1.2 flat hold in shift was not read at the fast corner in record 021. The top's sign-off
removal was not taken from record 021's ``sta.tsv``. The scan chains (4 and 22), the four-state
reset, the stop-restart figures, the GDS outline check and refresh (2,048 cycles) pass as in 1.2.
Insertion limits are given less the 50 ps kept for a chip team's own extraction.

5. Power and area
-----------------

Workload power from the sign-off (typical corner, the testbench's workload run) and standard-cell
area by class from ``make area-report``; the generated tables are ``023-area-1.3-vdp_partition.rst``
and ``023-area-1.3-vdp_top.rst``, beside record 021's tables of 1.2. The 1.2 layouts on 0.1.4 come
from the sign-off's ``power`` check with the 1.3 corner entries on the release build of 1.2. That
check counted each partition at the top with the 36.33 mW of the partition's 1.2 run on 0.1.3, so
the top's total on 0.1.4 below adds the partitions' 0.66 mW each by hand.

================================  ==============  ==============  ==============
Power (mW)                        1.2 on 0.1.3    1.2 on 0.1.4    1.3 on 0.1.4
================================  ==============  ==============  ==============
partition                         36.335          36.995          39.096
of which clock tree               6.785           6.928           8.824
of which registers                20.304          20.358          20.418
of which combinational            8.576           9.039           9.182
top alone                         34.801          35.14           35.354
top with four partitions          180.141         183.12          191.738
================================  ==============  ==============  ==============

Of the partition's 2.76 mW, the library's characterization gives 0.66 mW (the larger pin
capacitance ranges load every net), and the layout 2.10 mW, of which 1.90 mW is the clock tree.
The tree that may use inverters beside buffers is the cause: its cells grew from 10,622 to
13,702 um2 and its power by 28%, the price of about 50 ps at the partitions' latest register,
which scan_clk needs (the insertion keeps 56 ps under the limit). The chip's workload power rises
by 11.6 mW (6.4%), 3.0 mW from the library and 8.6 mW from the layout.

=======================  ===========  ===========
Partition class (um2)    1.2          1.3
=======================  ===========  ===========
flops                    246,613      246,637
clock-tree buffers       10,622       13,702
reset-tree buffers       10,204       10,828
design repair            17,175       18,875
setup repair             5,365        4,238
hold repair              3,026        4,048
logic                    230,901      231,684
ties                     6,096        6,104
standard cells           530,803      536,912
utilization              50.27%       50.85%
=======================  ===========  ===========

The top's standard cells went from 895,033 to 897,868 um2: setup repair +7,474, hold repair
+1,546 (the hold ECO's removal margin at reset pins), reset tree +869, clock tree +383, design
repair -5,323, logic -1,710. Synthesis on 0.1.4 gave the partition 783 um2 more logic.

6. Left from the 1.2 review
---------------------------

* Tie sharing is out of the flow (``flow/common/tie_share.tcl`` removed). It saved nothing on the
  final layout, since the layout tool's repair gave every tied pin its own tie cell back.
  Tie cells cover 6,104 um2 in the partition (1.2: 6,096), so the step had saved nothing.
* The worst-paths generator and the area report name their build by run and commit
  (``--commit``, ``--run``, ``AREA_BUILD_NAME``). The worst paths of 1.2 and the area tables of
  1.1 and 1.2 were regenerated from their builds, and only their headers changed. The worst
  paths of 1.0 and 1.1 (records 019 and 020) still name folders of the machine that ran them,
  since their builds are gone.
* The Makefile exports its defaults for ``PDK_ROOT`` and ``FLOW_HOME``, so that every script and
  the flow's own make get them. ``make ci`` in a clean clone under ``env -i`` with only ``PATH``,
  an empty ``HOME`` and ``NUM_CORES=4`` (the Makefile's default) passed 12 of 12 in 15 min 49 s
  on ``ffc1159``'s predecessor ``fb607c6`` with the release run beside it, and 14 min 44 s before
  the library change.

What failed or was not checked
------------------------------

* The partition's scan_clk insertion keeps 56 ps under 2.7 ns, 6 ps more than the 50 ps asked for.
  The trials show about 0.1 ns of spread from one layout setting to the next, so a small change
  of the partition can take it under 50 ps; the clock-tree check fails it then.
* The partition's tree with inverters costs 1.9 mW of clock power for about 50 ps of insertion.
  No tree of buffers alone with another skew bound or slew aim met both the insertion and the
  partition's setup in these trials (a1, e1 to e7, a13 to a16).
* The second root buffer of the top's trunk took the root mux's output to the branch buffers'
  outputs only 21 ps sooner (0.793 against 0.814 ns in trial a11), since each root buffer still
  drives a 1 mm wire; the root stage itself grew from 0.24 to 0.36 ns and the gate's stage fell.
* The top's own scan_clk latest (2.495 ns) comes from a schedule that takes whole buffers out, so
  2.30 ns and 2.35 ns give the same layout, and 2.40 ns left 2.672 ns.
* The clk_bf chain's 0.1 ns aim past its partners rests on the routed trials, not on a derivation,
  and the crossings it moves keep their hold by the hold ECO alone.
* The hold ECO gives reset pins 0.25 ns of removal only where a delay cell reaches it: in trial a3
  the clk_apb power-on synchronizer's first stage reached 0.181 ns with the longest one. In the
  release run every reset pin that the ECO touched reached 0.270 ns or more in its estimate.
* Crosstalk on the reset nets is still unmeasured; the 1.0 ns recovery and 0.2 ns removal floors
  stand in.
* The partition's sign-off recovery fell from +1.474 to +1.347 ns, by the second buffer that the
  reset tree puts after the port.
* The top's total power on 0.1.4 for 1.2 (183.12 mW) is computed from the sign-off's top figure
  and the partition's own run, since the top's power check took the partitions from their 1.2
  run on 0.1.3.
* The 1.2 flat hold in shift at the fast corner and the top's 1.2 sign-off removal were not read
  again for this record.
* The area tables of 1.3 were written by the area script of the commit after ``ffc1159``, which
  only adds the scan branch buffers to the clock-tree class.
* The worst paths of 1.0 and 1.1 keep headers that name machine folders.
* The experiments that set the partition's tree skew bound first ran without the setting reaching
  the partition's rebuild inside ``make top-gds``; they were run again with a variable of the
  partition's own (``PARTITION_CTS_MAX_SKEW``), and only those runs are quoted.

Worst paths
-----------

.. include:: 023-release-1.3-worst-paths.inc
