=================================
Nushagak-VDP integration notes
=================================

Nushagak-VDP is delivered as one hard block, ``vdp_top``, with its four partitions already
placed inside it. You place it on the chip as a macro, connect its ports and supplies, and leave
TopMetal2 over it to the chip. The block uses Metal1 to TopMetal1. Its outline is a 2:1
rectangle of 4,155.84 x 2,077.92 um (8.64 mm2), derived from the measured cell areas as the
Nushagak-VDP specification shows in section Outline from the utilization.

Release 1.4 (commit ``e157605``) is the last release whose every project check passed, and the
hand-off views, figures and checks of these notes are its own unless a section names a later
release. Release 1.5 (commit ``4235d13``) adds the trunks' routing rule, the falling-edge capture
of the beamformer stream and the crosstalk bound, and release 1.6 (commit ``762ae58``) mends four
defects of the RTL and adds the partition ports ``config_kz``, ``config_kx``, ``result_kz`` and
``result_kx``. Release 1.7 (commit ``5bf3457``) keeps 1.6's RTL and changes the clock and reset
layout of both levels against the crosstalk bound. All three pass the sign-off command at both
levels and none is signed off, since the project's clock-tree and crosstalk checks fail on their
layouts (runs/028, runs/029, runs/032). The sections Pins by edge, Port budgets (the ``clk_bf``
duty cycle), Resets, Scan and Signal integrity give the figures of 1.5, 1.6 or 1.7, as each says,
and the ``clk_bf`` row of section Clocks its duty cycle.

Hand-off views
==============

``make handoff`` collects the views of both levels from the final layouts into
``build/handoff/RUN/vdp_top`` and ``build/handoff/RUN/vdp_partition``. It rebuilds no layout step,
so build the layouts first (``make signoff``, or ``make top-gds partition-abstract``). The top's
views are those of the block you place. The partition's views are there for timing the block
flat, because the top's Liberty and SPEF hold the partitions only as macros.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - View
     - File
     - Made by
     - Checked by
   * - GDS
     - ``LEVEL.gds``
     - the flow's GDS merge (``make top-gds``, after the hold ECO at the top, ``make partition-gds``).
       The top's holds the partitions and SRAMs merged.
     - sign-off (DRC, LVS), and ``make handoff-check-abstract``, which holds every metal and cut
       layer to the outline
   * - LEF
     - ``LEVEL.lef``
     - ``flow/common/abstract_lef.tcl`` on the final database (views step of ``make handoff``)
     - ``make handoff-check-abstract`` (``scripts/check_abstract.tcl`` in the layout tool): pins by
       name, direction, layer and shape against the layout, every shape inside the outline, and
       every layout shape under an obstruction or a pin
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - ``flow/common/abstract_timing.tcl``, one session a corner on that corner's SPEF, from the
       flow's SDC without driving cells. The first line names the standard-cell Liberty revision.
     - ``make handoff-check-liberty`` (``scripts/liberty_timing.tcl``,
       ``scripts/liberty_compare.py``): the top's view against flat timing of both levels
   * - netlist
     - ``LEVEL.v``
     - the flow's final report (``6_final.v``), with the scan chains and without fill cells and
       antenna diodes
     - sign-off (equivalence, gate-level simulation)
   * - SPEF
     - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - the flow's extraction on the final layout, with the capacitance scaled by 1.12, 1 and 0.88.
       The top's come from its hold ECO, the partition's from the views step.
     - no check of its own. The SDC and Liberty checks read it, and sign-off extracts afresh.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``make handoff``: OpenROAD reads ``constraints/LEVEL_MODE.sdc`` on the final netlist and
       SPEF as sign-off does, and ``scripts/handoff_sdc.py`` cleans what it writes out. The
       header names the standard-cell Liberty revision.
     - ``make handoff-check-sdc`` (``scripts/handoff_timing.tcl`` in OpenSTA,
       ``scripts/handoff_sdc.py compare``)

The project's SDC sources a helper of the sign-off installation, which counts each port budget
from the mean clock arrival at the registers once the trees stand. The hand-off SDC holds the
result as plain SDC: clocks propagated, and each budget given ``-reference_pin`` at the register
whose clock arrival lies nearest the mean at all three corners. It reads in any STA tool with the
hand-off netlist and SPEF alone. The reason for each exception is given in the project's SDC.

The netlist leaves out the antenna diodes, whose pins the SPEF still names. An STA tool warns
about those pins and skips them, which leaves a few fF of diode input capacitance out of the
nets that carry one.

The views use the kit's timing models of the SRAM. Figures that rest only on an abstract of a
partition are marked as estimates where the block's documents give them.

Standard-cell Liberty revision
------------------------------

The block is signed off with the kit's own standard-cell Liberty, revision 0.1.4
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), at the slow, typical and fast corners.
Synthesis, the layout, the sign-off, the project's checks and the hand-off views all read that
revision. The first line of each hand-off Liberty view and the header of each hand-off SDC name
it, and you should time the block with it.

The flow platform of OpenROAD-flow-scripts carries an older copy, revision 0.1.3. Compared on the
cells of the 1.2 layouts (runs/022), its delay tables agree with those of 0.1.4 within 0.23%, and
its setup, hold, recovery and removal tables are equal. The two differ in the input pin
capacitance. Revision 0.1.3 gives each pin a single value, while 0.1.4 gives a range, whose upper
end a timer takes in setup analysis and whose lower end in hold analysis. Weighted by instance,
the upper end lies 10% above the 0.1.3 value and the lower end 12% below it. If you time with
0.1.3, you will therefore read more setup and more hold slack than the sign-off does, and the
hand-off Liberty views keep arcs timed on 0.1.4 whatever revision your own cells use.
``make checks`` also times both levels flat on 0.1.3. On the layouts of the release run of 1.4,
commit ``e157605`` (runs/026), that check passes with a worst setup slack of +0.325 ns at the
slow corner and a worst hold slack of +0.087 ns at the fast corner, against +0.122 and +0.058 ns
on 0.1.4.

Checks of the views
-------------------

``make handoff-checks`` runs the three checks below and fails if any fails. Each reads the
views from ``HANDOFF_CHECK_DIR`` (default the hand-off folder), so you can run it on a copy in
which one file is changed. The results below come from the release run of 1.4, commit
``e157605`` (runs/026), where ``make signoff`` ran them on the final layouts. The failures in the
last column were shown on changed copies of the views of ``e7caedc`` when the checks were written,
and were not repeated on the views of 1.3 or 1.4.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - What it compares
     - Result on the release run
   * - ``handoff-check-sdc``
     - the worst slack and endpoint of every check into every clock, from every input and to
       every output, at each corner and in each mode, with the hand-off SDC alone in OpenSTA and
       with the project's SDC in OpenROAD. Any difference fails.
     - all 4,689 figures equal at both levels (900, 948, 1,341 and 1,500 for the partition's
       and the top's func and shift). With the partition's ``rst_n`` input delay changed from
       4.167 to 4.0 ns, 6 figures differed and the check failed.
   * - ``handoff-check-abstract``
     - each LEF read back into the layout tool beside its final database, and each GDS
       against the outline
     - both levels pass: 160 pins with 494 shapes (partition) and 271 pins with 686 shapes
       (top) equal to the layout, every obstruction and pin inside the outline. Each GDS ends
       at its outline on every layer (32 in the partition, 36 at the top), wells and implants
       included. With the partition's ``clk_dsp`` pin moved by 0.48 um, the check failed on that
       pin.
   * - ``handoff-check-liberty``
     - for every port of the top and each of its clocks, the worst setup and hold slack through
       the top's Liberty against flat timing of both levels, with the ports at zero delay
     - passes at the three corners (456 figures each, within the tolerance of -0.52 to
       +0.075 ns). With one setup arc of ``bf_valid`` lowered by 0.5 ns, the check failed.

The Liberty tolerance has two sides. The view's input arcs hold part of the 5% late derate of
the SDC that the views are written with, so they read pessimistic, up to 0.51 ns at the slow
corner on the beamformer inputs in the views of 1.4. Flat timing and the views read the
same standard-cell Liberty, the kit's revision 0.1.4. The view's clock-to-output arcs read up to
4 ps optimistic against flat timing (``spectrum_`` outputs, slow corner, views of 1.4), which is the optimism
you must allow when you time the chip with the view. The chain ends ``scan_out[15:0]`` are not compared,
because ``test_mode`` holds them low inside the partitions where the view cannot see it, and
neither are removal and hold from ``rst_n`` and ``pm_stop_req``, which the views' SDC cuts.

The top's layout of ``e7caedc`` carried Metal1 rails in the rows of the plain channels between
the partitions, with Metal4 straps and off-pitch TopMetal1 straps joined to them, half a rail
(0.22 um) below the south edge, and its LEF failed this check. The floorplan now leaves the
channels without rows and keeps the strip's power grid out of them, and the release run's top
passes.

Ports and pin sides
===================

Every port, its clock and its meaning are listed in the Nushagak-VDP interface document. The
pins sit on the sides that face their partners on the chip, and ``clk_dsp`` stands above the
root of the block's clock and reset trunks, with ``scan_clk`` beside it:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Edge
     - What the chip provides
   * - ``clk_bf``, ``bf_*``
     - west, north end
     - the beamformer's forwarded clock and its stream, routed together
   * - ``rst_n``, ``pm_stop_req``, ``pm_stop_ack``
     - north
     - chip reset and the power manager
   * - ``scan_en``, ``scan_in``, ``test_mode``, ``scan_out``
     - north
     - the test controller
   * - ``clk_apb``, APB inputs
     - north
     - the control fabric's APB3 requester
   * - ``scan_clk``
     - north, x = 1,604.64 um
     - 25 MHz from the test controller
   * - ``clk_dsp``
     - north, x = 1,609.44 um
     - 120 MHz from the chip PLL
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - the APB3 requester
   * - ``spectrum_*``
     - east, north end
     - the frame-store controller

Pins by edge
------------

The positions are pin centres along the edge, from the west or south corner, in the layouts of
the release run of 1.6, as ``make handoff-figures`` prints them; the final DEFs of the release run
of 1.7 place every pin of both levels where 1.6's do. The partition's pins
face the top's strip and are reached only by the top's own wiring.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 8 20 38

   * - Level, edge
     - Layer
     - Pins
     - Pitch
     - Span (um)
     - Order, west to east or south to north
   * - top, north
     - Metal2
     - 133
     - 4.80
     - 1,139.04 to 1,772.64
     - ``rst_n``, ``pm_stop_req``, ``pm_stop_ack``, ``scan_en``, ``scan_in``, ``test_mode``,
       ``scan_out``, ``clk_apb``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``scan_clk``, ``clk_dsp``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - top, west
     - Metal3
     - 68
     - 4.20
     - 1,776.18 to 2,057.58
     - ``bf_data``, ``bf_gate``, ``bf_emission``, ``bf_valid``, ``clk_bf``
   * - top, east
     - Metal3
     - 68
     - 4.20
     - 1,776.18 to 2,057.58
     - ``spectrum_data``, ``spectrum_last``, ``spectrum_first``, ``spectrum_valid``,
       ``spectrum_ready``
   * - partition, north
     - Metal2
     - 222
     - 3.84
     - 39.84 to 904.32
     - ``clk_dsp``, ``rst_n``, ``scan_en``, ``scan_in``, ``test_mode``, ``scan_out``, ``sample_*``,
       ``config_*``, ``sample_ready``, ``sample_flush_done``, ``result_*``

Buses run from bit 0 upwards in the order given. The supply pins are the TopMetal1 straps at the
top and the Metal5 straps in the partition.

Port budgets
------------

Each budget is the share of the period left outside the block, as set in ``constraints/``. It
counts from the clock at the block's registers (the ``-reference_pin`` register of the hand-off
SDC, whose arrival the next section gives), except for ``bf_*``, which count from the ``clk_bf``
pin because the beamformer forwards the clock with its data. Every input is driven by
``sg13g2_buf_4``, every output loads 20 fF, and the SDC derates cells and nets by 5% each way.

.. list-table::
   :header-rows: 1
   :widths: 12 8 32 24 24

   * - Level
     - Mode
     - Ports
     - Inputs (max, min)
     - Outputs (max, min)
   * - top
     - func
     - ``bf_*`` against ``clk_bf``
     - 7.5, 0 ns at the pin
     -
   * - top
     - func
     - ``apb_*`` against ``clk_apb``
     - 8.0, 0 ns
     - 8.0, 0 ns
   * - top
     - func
     - ``spectrum_ready``, ``spectrum_*`` against ``clk_dsp``
     - 5.4, 0 ns
     - 5.4, 0 ns
   * - top
     - func
     - ``scan_out[19:0]``, ``[20]``, ``[21]`` against ``clk_dsp``, ``clk_bf``, ``clk_apb``
     -
     - 3.334, 6.667 and 8.0 ns, min 0. The outputs are held low in ``func``.
   * - top
     - func
     - ``rst_n``, ``pm_stop_req``, ``pm_stop_ack``
     - asynchronous: at most 8.0 ns to their synchronizers, hold not checked
     - ``pm_stop_ack``: at most 8.0 ns from its register, hold not checked
   * - top
     - shift
     - every port but the clocks, ``test_mode`` and ``scan_en``, against ``scan_clk``
     - 16.0, 0 ns
     - 16.0, 0 ns
   * - partition
     - func
     - ``sample_*``, ``config_*``; ``rst_n``; ``sample_ready``, ``sample_flush_done``,
       ``result_*``, ``scan_out`` against ``clk_dsp``
     - 3.333, 0 ns; ``rst_n`` 4.167, 0 ns
     - 4.167, 0 ns
   * - partition
     - shift
     - every port but ``clk_dsp``, ``test_mode`` and ``scan_en``, against ``scan_clk`` on the
       ``clk_dsp`` pin
     - 16.0, 0 ns
     - 16.0, 0 ns

Route ``clk_bf`` and ``bf_*`` so that their delays from the beamformer match. The block takes the
stream on the falling edge of ``clk_bf`` and is timed with a 50% duty cycle. The capture
registers keep +1.421 ns of setup at the slow corner in the release run of 1.7 (``make
input-hold-report``), so the clock's high phase must be at least 7.0 ns; keep its duty cycle between 45% and 55%. The frame-store
controller registers nothing on its side, so the 5.4 ns of ``spectrum_ready`` covers its logic
and the wire across the die.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Requirement
   * - ``clk_dsp``
     - 8.333 ns
     - From the chip PLL. It may be stopped only after ``pm_stop_ack`` is high. Insertion inside
       the block is at most 3.0 ns to top flops and 5.0 ns to partition flops.
   * - ``clk_bf``
     - 16.667 ns
     - Forwarded by the beamformer, asynchronous to the others, at a duty cycle of 45% to 55%. It
       may stop at any edge and for any length. Insertion inside the block at most 2.7 ns.
   * - ``clk_apb``
     - 20.0 ns
     - From the control fabric, asynchronous. Insertion inside the block at most 2.7 ns.
   * - ``scan_clk``
     - 40.0 ns
     - Used only in ``shift``. It reaches every domain through the block's root muxes. Insertion
       inside the block at most 2.7 ns.

In functional operation ``test_mode`` and ``scan_en`` must be held at 0.

Clock trees
-----------

clk_dsp has one tree over both levels. Its pin feeds the root mux in the top's strip, and behind
the processing clock gate two root buffers side by side drive the two halves of the top's trunk
to the four partitions' ``clk_dsp`` pins. The trunk puts no buffer at those pins, because each
partition's own trunk starts with a buffer at its pin. The top's clk_dsp branches are scheduled to
a mean late arrival of 2.30 ns, as the layout tool estimates it after the tree. In ``shift``, the ``scan_clk`` pin drives the
clk_dsp root mux directly, as the ``clk_dsp`` pin does, and two branch buffers beside it carry
scan_clk to the clk_bf and clk_apb root muxes. The Nushagak-VDP specification gives the stages in
section Clock trees.

Since release 1.4, register groups that hold their value for many cycles take their clock through
clock gates (``sg13g2_slgcp_1``): 18 in each partition and 42 more at the top than in 1.3. In the
partition the gates hang from the trunk through four feed buffers beside its last trunk buffer, so
that each gate stands where the tree's first level stands and its subtree takes the place of the
lower levels. At the top the gates stand in the tree where the tree builder balanced them. Every
gate passes the clock while ``scan_en`` is 1, and each gate in front of registers with an
asynchronous reset also opens while that reset is asserted. The insertion figures below count the
delay through the gates. The specification gives the gates, their enables and the enable budget in
section Clock gating.

The project's clock-tree check, part of ``make checks``, times both levels flat on the sign-off's
extraction at the slow corner, in ``func`` for the functional clocks and in ``shift`` for
scan_clk, and leaves the SRAM clock pins out. Insertion is the latest late arrival at a register,
and skew is taken on each register's arrival midway between early and late. Insertion counts the
delay through the clock gates. On the layouts of the release run of 1.4, commit ``e157605``
(runs/026), it reads:

.. list-table::
   :header-rows: 1
   :widths: 16 19 19 19 27

   * - Clock
     - Latest, partition flops
     - Latest, top flops
     - Skew, both levels
     - Limits (insertion, skew)
   * - ``clk_dsp``
     - 2.583 ns
     - 2.497 ns
     - 0.336 ns
     - 5.0 and 3.0 ns, 0.7 ns
   * - ``clk_bf``
     -
     - 1.463 ns
     - 0.067 ns
     - 2.7 ns, 0.5 ns
   * - ``clk_apb``
     -
     - 1.214 ns
     - 0.037 ns
     - 2.7 ns, 0.5 ns
   * - ``scan_clk`` in ``shift``
     - 2.605 ns
     - 2.519 ns
     - 0.374 ns
     - 2.7 ns, 0.5 ns

Every insertion is kept at least 50 ps under its limit, because your own extraction may read a few
tens of picoseconds more. scan_clk at the partition flops comes closest, 95 ps under 2.7 ns
(1.3: 56 ps).

Clock latency at the ports
--------------------------

The block's trees are built, so the hand-off SDC propagates every clock from its pin. The table
gives the insertion from each clock pin, with the SDC's derates (early and late), in the layouts
of the release run of 1.4, commit ``e157605`` (runs/026, ``make handoff-figures``), on the
hand-off SPEF of each corner. The reference register is the one that the port budgets count from.
The partition's figures are from its own ``clk_dsp`` pin and count the delay through its clock
gates, and the top's trunk reaches the four partition pins between 0.936 and 1.076 ns at slow,
0.588 and 0.682 ns at typical and 0.385 and 0.450 ns at fast (1.3: 1.001 to 1.149, 0.625 to
0.722 and 0.405 to 0.471 ns).

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Clock
     - Corner
     - Registers, first to last (ns)
     - Reference register (ns)
   * - top ``clk_dsp``
     - slow, typ, fast
     - up to 2.479, 1.201 to 1.457, 0.786 to 0.951
     - 2.068 to 2.351, 1.280 to 1.464, 0.830 to 0.953
   * - top ``clk_bf``
     - slow, typ, fast
     - 1.200 to 1.446, 0.738 to 0.890, 0.475 to 0.573
     - 1.241 to 1.409, 0.762 to 0.871, 0.488 to 0.561
   * - top ``clk_apb``
     - slow, typ, fast
     - 1.037 to 1.199, 0.636 to 0.733, 0.407 to 0.470
     - 1.051 to 1.189, 0.641 to 0.728, 0.408 to 0.466
   * - top ``scan_clk``
     - slow, typ, fast
     - up to 2.485, 1.184 to 1.461, 0.775 to 0.960
     - 2.049 to 2.327, 1.265 to 1.446, 0.828 to 0.951
   * - partition ``clk_dsp``
     - slow, typ, fast
     - 0.832 to 1.405, 0.537 to 0.910, 0.371 to 0.623 (the first are the SRAM clock pins, the
       last a gated queue entry)
     - 1.038 to 1.220, 0.666 to 0.789, 0.454 to 0.545

The top's clk_dsp and scan_clk figures at slow start at the partitions' pins. The top's latest
clk_dsp register reads 2.479 ns on these SPEFs and 2.497 ns on the sign-off's extraction (the
clock-tree check), against 3.0 ns. The top's registers include only its own. Partition registers see the top's trunk delay
to the partition pin added to the partition's own figure.

Power-manager stop
------------------

Before it stops ``clk_dsp``, the power manager raises ``pm_stop_req`` and waits for
``pm_stop_ack``. The two form a four-phase handshake. The power manager restarts the clock before
it lowers the request, and the time from the rise of ``pm_stop_ack`` to the fall of
``pm_stop_req`` must stay within 0.9 us while the beamformer streams. The block takes the
request only once the gate FIFO reads empty, the dealer holds no entry and three edges have
passed since the last stop, so the acknowledge comes at most 0.75 us after the request while
``spectrum_ready`` is high. The request may rise again as soon as ``pm_stop_ack`` has fallen. The
frozen time in any interval of one emission period must stay within 21.8 us at 25 kHz PRF (4.8 us if the
block is built at 64 points). The specification derives these bounds (section Stops). The
frame-store controller must keep taking beats until the acknowledge comes, because the beat
shown completes first.

The testbench runs of the top's sign-off in the release run of 1.4, commit ``e157605`` (runs/026),
gave these figures on RTL, the same as in 1.3. The stop-restart run of ``make checks`` gave the same figures for its
rows:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Stops, stop-restart run (uniformly random points in 40,000 clk_dsp cycles, no spacing
       rule)
     - 60 of clk_dsp and 60 of clk_bf in 37,159 cycles
   * - Records checked, lost, repeated, wrong, FIFO overflows (stop-restart run)
     - 1,280, 0, 0, 0, 0
   * - Longest stop, acknowledge to release
     - 900 ns (10 stops at exactly 900 ns)
   * - Longest request to acknowledge, random points
     - 6 clk_dsp edges
   * - Longest request to acknowledge, 0.9 us stops back to back (stop-edges run)
     - 74 clk_dsp edges, against 90 allowed
   * - Frozen time in one emission, back to back
     - 21,862 ns of 21,866 ns, 0 FIFO overflows, 0 records lost
   * - One stop of 1.05 us, past the exact limit of 909 ns
     - one counted FIFO overflow, the rest of that emission dropped as specified, no corrupt
       record
   * - ``spectrum_ready`` high in exactly 27 of every 42 cycles, and in 26
     - 0 records dropped in both

Output rate
-----------

The frame-store controller must hold ``spectrum_ready`` high in at least 27 of every 42 and 36 of
every 64 consecutive running clk_dsp cycles to lose no record (59 of every 106 and 68 of every 128
if the block is built at 64 points). The port needs 36 of every 64 cycles on average at full load, and below that records are
dropped whole and counted. After any reset of the block the controller re-frames on the next
``spectrum_first``.

Resets
======

``rst_n`` is the chip's asynchronous reset, active low. It must stay low for at least 20 ns. It
resets every domain at once and may be released at any time. Each domain then leaves reset after
two edges of its clock, so a domain whose clock is not running stays in reset until the
clock starts. The block accepts nothing on a port while the logic behind it is in reset. APB
accesses wait with ``apb_pready`` low until clk_apb is out of reset.

Software can also reset each domain alone through the ``RESET`` register. What each reset does,
and its length, are in the specification, section Resets.

In ``shift`` the reset synchronizers are bypassed, and ``rst_n`` is a scan input with the same
budget against ``scan_clk`` as the others, so every reset pin is timed for recovery and removal
against ``scan_clk``. The soft reset bits are masked in ``shift``, so scan data never resets the
block.

The recovery and removal slack of each class of reset pin, timed flat over both levels on each
level's sign-off extraction, on the layouts of the release run of 1.7, commit ``5bf3457``
(runs/032, the flat check of ``make checks``), is:

.. list-table::
   :header-rows: 1
   :widths: 34 8 15 15 14 14

   * - Reset pins
     - Mode
     - Recovery, slow
     - Removal, slow
     - Recovery, fast
     - Removal, fast
   * - clk_dsp synchronizer to the top's registers
     - func
     - +4.029 ns
     - +1.636 ns
     - +6.338 ns
     - +0.622 ns
   * - clk_dsp synchronizer to the partitions' registers (``rst_n`` of each partition)
     - func
     - +2.979 ns
     - +2.044 ns
     - +5.926 ns
     - +0.723 ns
   * - clk_bf synchronizer
     - func
     - +12.791 ns
     - +1.078 ns
     - +14.792 ns
     - +0.346 ns
   * - clk_apb synchronizer
     - func
     - +15.999 ns
     - +0.988 ns
     - +18.047 ns
     - +0.352 ns
   * - clk_apb power-on synchronizer to the soft reset timers
     - func
     - +18.033 ns
     - +0.984 ns
     - +18.861 ns
     - +0.353 ns
   * - ``rst_n`` through the bypass to the top's registers
     - shift
     - +17.938 ns
     - +0.821 ns
     - +20.651 ns
     - +0.277 ns
   * - ``rst_n`` through the bypass to the partitions' registers
     - shift
     - +16.888 ns
     - +2.551 ns
     - +20.239 ns
     - +0.976 ns

The classes start at the three domains' synchronizers and, in ``shift``, at ``rst_n``. The
register file's soft reset timers are reset by the clk_apb power-on synchronizer. Every reset pin
keeps at least 1.0 ns of recovery at the slow corner and 0.2 ns of removal at the fast corner on
these nominal figures; the top's own sign-off, with the port budget of ``rst_n``, reads +0.223 ns
of removal in ``shift`` at the fast corner at ``u_gate_fifo.clear_acknowledge`` (runs/032). Under
the crosstalk bound on the clock and reset nets (section Signal integrity) recovery and removal
stay met at every class, flat and at each level: in the release run of 1.7 the least are
+1.039 ns of recovery in the partition alone at the slow corner and +0.145 ns of removal at the
clk_bf synchronizer in ``shift`` at the fast corner (runs/032).

Start-up and test sequences
===========================

At power-up the chip must provide the following, in this order:

#. Hold ``rst_n`` low while the supplies ramp, and for at least 20 ns once they are stable.
   ``test_mode`` and ``scan_en`` are 0 throughout.
#. Start ``clk_dsp`` and ``clk_apb``. They may start before or after ``rst_n`` rises, because each
   domain leaves reset two edges of its own clock after the release.
#. Release ``rst_n``. APB accesses may start at once; ``apb_pready`` stays low until clk_apb is
   out of reset.
#. Write the settings over APB, then let the beamformer start ``clk_bf`` and its stream. The
   front end waits for the first emission marker.
#. Hold ``spectrum_ready`` high as often as the output rate above needs.

To stop ``clk_dsp``, use the power-manager handshake above. ``clk_bf`` may stop and restart at
any edge. A stopped ``clk_apb`` hangs nothing but the APB port itself.

For scan shift the tester must:

#. Stop ``clk_dsp`` (through the handshake), ``clk_bf`` and ``clk_apb``, and hold them low.
#. Raise ``test_mode`` and ``scan_en`` while every clock is stopped. ``test_mode`` is static in
   each mode and changes only while the clocks are stopped, because it switches the root muxes.
#. Drive ``rst_n`` as a scan input on ``scan_clk`` and hold it high while shifting, because
   ``test_mode`` passes it straight to every reset pin.
#. Shift at 25 MHz for the length of the longest chain (1,903 cycles).
#. To leave test, stop ``scan_clk``, lower ``scan_en`` and ``test_mode``, and apply ``rst_n`` as at
   power-up. The chains leave every register with shifted data, the soft reset bits included,
   and only ``rst_n`` clears those bits.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal. Its supply pins are the
TopMetal1 straps that run over the whole outline. Connect the chip's TopMetal2 grid to every
strap with TopVia2. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block.

Supply grids
------------

Each level has a grid of its own. VDD and VSS straps alternate at half the pitch of one net.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 10 14 32

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch per net
     - Extent
   * - partition
     - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um
     - rails along the rows
   * - partition
     - Metal4
     - vertical
     - 1.8 um
     - 50.4 um
     - over the standard cells
   * - partition
     - Metal5
     - horizontal
     - 2.2 um
     - 30.24 um
     - the whole partition, 56 straps per net, which are its supply pins
   * - top
     - Metal1, Metal4, Metal5
     - as in the partition
     -
     -
     - outside the partitions
   * - top
     - TopMetal1
     - vertical
     - 4.0 um
     - 60 um
     - the whole outline, 69 VDD and 70 VSS straps, which are the block's supply pins

The partition's Metal5 straps also join the SRAMs' Metal4 supply pins. The top's TopMetal1
straps stand with VSS at x = 7.84 um and VDD at x = 37.84 um plus multiples of 60 um, an offset
that keeps every strap clear of the partitions' edges. Every TopMetal1 strap drops through
TopVia1 onto each Metal5 strap of its net that it crosses. Each partition gets 17 of these stacks
on every Metal5 strap, 952 per net. The four partitions get the same number of stacks, at a
different phase of the 60 um pitch.

Chip grid
---------

The IR figures below assume a chip grid of horizontal TopMetal2 straps, 10 um wide at a pitch of
100 um per net. VDD straps are centred 25 um above the block's south edge and every 100 um
above that, and each VSS strap lies 50 um above a VDD strap. TopVia2 joins every TopMetal2
strap to each TopMetal1 strap of its net that it crosses. Over the block this gives 21 VDD
straps with 1,449 connections and 20 VSS straps with 1,400 connections. If your grid is coarser
or has another offset, give its width, pitch and offset to ``make ir-sources``
(``IR_CHIP_WIDTH``, ``IR_CHIP_PITCH`` and ``IR_CHIP_OFFSET``) and run the top's IR check again.

IR drop
-------

The static IR drop is budgeted at 3% per rail from the chip's TopVia2 connections, with 2%
inside each partition and 1% at the top level. The chip's own drop down to those connections
adds to it. The sign-off's IR check feeds each level only where the level above feeds it in the
chip:

* The partition is fed at the TopVia1 stacks that the top places over ``u_partition1``, in the
  partition's own coordinates. On the layouts of ``e7caedc`` the check was run with the stacks of
  each of the four instances, and ``u_partition1`` gave the highest drop (VSS 0.791, 0.818, 0.798
  and 0.818 mV, VDD 0.668, 0.683, 0.682 and 0.676 mV for ``u_partition0`` to ``u_partition3``).
  Later runs use the stacks over ``u_partition1`` only.
* The top level is fed at the TopVia2 connections of the chip grid above, and each partition
  draws the power of its own sign-off run.

``make ir-sources`` writes these feed points from the final layouts of both levels, and
``make check-ir-sources`` fails when the committed feed points differ from the layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 34

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - partition
     - 2% (24 mV)
     - 0.688 mV (0.057%)
     - 0.806 mV (0.067%)
     - release run, partition
   * - top
     - 1% (12 mV)
     - 0.575 mV (0.048%)
     - 0.610 mV (0.051%)
     - release run, top, with the partition's run beside it
   * - sum
     - 3% (36 mV)
     - 1.263 mV (0.105%)
     - 1.416 mV (0.118%)
     -

These figures come from the release run of 1.4, commit ``e157605`` (runs/026, partition power
31.5 mW, block power 150.0 mW). The worst points of the two levels lie apart, the partition's
at x = 832 um (VDD) and at a clock-gate feed buffer at x = 41 um (VSS) and the top's in the
strip, so the sum overstates the drop at any one cell.

Scan
====

Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1. Each chain lies in one clock domain,
and the scan outputs are 0 while ``test_mode`` is 0. The chains are stitched by location after
placement, so their lengths come from the layout, here from the release run of 1.7. A full shift
takes 1,903 ``scan_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Ports
     - Chains
     - Count
     - Flops per chain
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - partition p, chain c on bit 4p + c (clk_dsp)
     - 16
     - 979 or 980
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - top clk_dsp
     - 4
     - 1,902 or 1,903
   * - ``scan_in[20]``, ``scan_out[20]``
     - top clk_bf
     - 1
     - 1,576
   * - ``scan_in[21]``, ``scan_out[21]``
     - top clk_apb
     - 1
     - 243, with the soft reset bits at positions 8, 11 and 41, counted from ``scan_in[21]``, the
       first flop 0

Signal integrity
================

Inside the block the clock and reset trunks route on the non-default rule ``CLOCK_RESET_TRUNK``:
0.4 um wide and 0.7 um from their neighbours on Metal2 to Metal5, and the default rule on
TopMetal1. The top's feeds from the clk_dsp trunk's root to the partitions' pins take
``CLOCK_FEED``, 0.4 um wide and 0.42 um apart. Clock leaves route on the default rule, and so do
reset leaves, but the top's reset leaves whose pins span more than 150 um, which take
``CLOCK_LEAF``, 0.42 um apart at the minimum width. The classes are found by query on each level's
database (specification, section Signal integrity): 1,059 clock trunk, 1,354 clock leaf, 200 reset
trunk and 285 reset leaf nets at the top, and 184, 556, 275 and 625 in each partition, when the
rules are given before the global route in the release run of 1.7.

The block's crosstalk check bounds the coupling of every wire inside each level, and the
release run of 1.7 still misses some of its targets (runs/032): flat setup by 0.177 ns and the
top's alone by 0.023 ns on clk_dsp, hold at the fast corner by 0.014 ns, clk_bf and scan_clk skew
at 0.570 and 0.568 ns against 0.5 ns, and the glitch bound on the ``clk_bf`` port's own wire inside
the block (24.9%). A chip team timing the block with crosstalk should expect the clock paths of
the partitions' transform stages, the top's output queue and the beamformer front end to need
margin beyond the nominal figures of these notes. The bound does not cover the wires that
bring ``clk_dsp``, ``clk_bf``, ``clk_apb``, ``scan_clk`` and ``rst_n`` to the pins, nor coupling
between the chip's wires over the block and the block's own. For the block's figures to hold at
its pins, the chip must keep:

* each clock and ``rst_n`` driven at least as strongly as the port budgets assume
  (``sg13g2_buf_4``), so that the pin's edge is no slower than that driver's into the pin's load;
* each clock and ``rst_n`` routed to its pin at twice the minimum spacing or shielded, as the
  block's own trunks are;
* the chip's own wiring over the block on TopMetal2 only (section Chip grid);
* ``rst_n``, ``test_mode`` and ``scan_en`` free of glitches above 20% of the supply at the pins,
  since ``rst_n`` reaches the synchronizers' asynchronous clear pins directly and ``test_mode``
  selects the reset bypass.

What the block needs from the chip
==================================

* ``clk_dsp`` from the PLL, stopped only through the power-manager handshake.
* ``clk_bf`` and the ``bf_*`` stream routed together from the beamformer, with ``clk_bf`` at a
  duty cycle of 45% to 55%.
* ``clk_apb`` and an APB3 requester that accepts ``apb_pslverr``.
* ``rst_n`` of at least 20 ns, asynchronous.
* A frame-store controller that meets the ``spectrum_ready`` timing and duty above.
* ``test_mode`` and ``scan_en`` held at 0 outside test.
* TopMetal2 over the block for the chip's supply grid and routing, with a supply grid at least
  as dense as the one in section Chip grid. The block uses nothing above TopMetal1.
