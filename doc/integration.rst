=================================
Nushagak-VDP integration notes
=================================

Nushagak-VDP is delivered as one hard block, ``vdp_top``, with its four partitions already
placed inside it. You place it on the chip as a macro, connect its ports and supplies, and leave
TopMetal2 over it to the chip. The block uses Metal1 to TopMetal1. Its outline is a 2:1
rectangle of 4,155.84 x 2,077.92 um (8.64 mm2), derived from the measured cell areas as the
Nushagak-VDP specification shows in section Outline from the utilization.

Hand-off views
==============

``make`` builds every view from a clean checkout of the block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the whole block, partitions and SRAMs merged
   * - LEF
     - outline, pins on their edges, supply pins on TopMetal1, obstruction on Metal1 to
       TopMetal1 over the whole outline
   * - Liberty
     - port timing at the slow (1.08 V, 125 C), typical and fast corners, written from an SDC
       without driving cells
   * - netlist
     - the routed Verilog netlist with its scan chains
   * - SPEF
     - parasitics of the routed top level, and of each partition
   * - SDC
     - one file per mode, ``func`` and ``shift``

The views use the kit's timing models of the SRAM. Figures that rest only on an abstract of a
partition are marked as estimates where the block's documents give them.

Ports and pin sides
===================

Every port, its clock and its meaning are listed in the Nushagak-VDP interface document. The
pins sit on the sides that face their partners on the chip. The west and east pins are on
Metal3 at a 4.2 um pitch from 20 um below the north corner. The north pins are on Metal2 at a
4.8 um pitch, from west to east in the order of the table, so that ``clk_dsp`` stands above the
root of the block's clock and reset trunks:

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
   * - ``scan_clk``, ``scan_en``, ``scan_in``, ``test_mode``, ``scan_out``
     - north
     - the test controller
   * - ``clk_apb``, APB inputs
     - north
     - the control fabric's APB3 requester
   * - ``clk_dsp``
     - north, x = 1,606.56 um
     - 120 MHz from the chip PLL
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - the APB3 requester
   * - ``spectrum_*``
     - east, north end
     - the frame-store controller

Port timing
-----------

Every port is timed against its own clock at the block's clock pin, and no port is timed against
a clock that the block generates. The budgets at the slow corner are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - The chip must meet
   * - ``bf_*``
     - data settled between 0 and 7.5 ns after the ``clk_bf`` edge at the block's ``clk_bf``
       pin. Route ``clk_bf`` and ``bf_*`` so that their delays from the beamformer match.
   * - ``apb_*``
     - inputs within 8.0 ns of the ``clk_apb`` edge, outputs taken 8.0 ns before the next edge
   * - ``spectrum_*`` outputs
     - captured with 5.4 ns of the period left outside the block
   * - ``spectrum_ready``
     - settled within 5.4 ns of the ``clk_dsp`` edge. The frame-store controller registers
       nothing on its side, so this covers its logic and the wire across the die.
   * - ``pm_stop_req``, ``pm_stop_ack``, ``rst_n``
     - asynchronous, synchronized inside the block
   * - all ports in ``shift``
     - 16.0 ns each way against ``scan_clk``

The block assumes ``sg13g2_buf_4`` drivers on its inputs and 20 fF on each output.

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
     - Forwarded by the beamformer, asynchronous to the others. It may stop at any edge and for
       any length. Insertion inside the block at most 2.7 ns.
   * - ``clk_apb``
     - 20.0 ns
     - From the control fabric, asynchronous. Insertion inside the block at most 2.7 ns.
   * - ``scan_clk``
     - 40.0 ns
     - Used only in ``shift``. It reaches every domain through the block's root muxes.

In functional operation ``test_mode`` and ``scan_en`` must be held at 0.

Power-manager stop
------------------

Before it stops ``clk_dsp``, the power manager raises ``pm_stop_req`` and waits for
``pm_stop_ack``. It restarts the clock before it lowers the request, and the time from the
rise of ``pm_stop_ack`` to the fall of ``pm_stop_req`` must stay within 0.9 us while the
beamformer streams. The acknowledge comes at most 0.75 us after the request while
``spectrum_ready`` is high, because the block takes the request only once the gate FIFO reads
empty. The request may rise again as soon as ``pm_stop_ack`` has fallen.
The frozen time within one emission period must stay within 21.8 us at 25 kHz PRF (4.8 us if the
block is built at 64 points). The specification derives these bounds (section Stops). The frame-store controller
must keep taking beats until the acknowledge comes, because the beat shown completes first.

Output rate
-----------

The frame-store controller must hold ``spectrum_ready`` high in at least 27 of every 42
consecutive running clk_dsp cycles to lose no record (59 of every 106 if the block is built at 64
points). The port needs 36 of every 64 cycles on average at full load, and below that records are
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

In ``shift`` the reset synchronizers are bypassed and ``rst_n`` reaches every flop within
8.0 ns. The soft reset bits are masked in ``shift``, so scan data never resets the block.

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
     - the whole outline, 71 straps per net, which are the block's supply pins

The partition's Metal5 straps also join the SRAMs' Metal4 supply pins. The top's TopMetal1
straps stand with VSS at x = 7.84 um and VDD at x = 37.84 um plus multiples of 60 um, an offset
that keeps every strap clear of the partitions' edges, and one more strap of each net runs in the
channels between partitions. Every TopMetal1 strap drops through TopVia1 onto each Metal5 strap
of its net that it crosses. Each partition gets 17 of these stacks on every Metal5 strap, 952 per
net. The four partitions get the same number of stacks, at a different phase of the 60 um pitch.

Chip grid
---------

The IR figures below assume a chip grid of horizontal TopMetal2 straps, 10 um wide at a pitch of
100 um per net. VDD straps are centred 25 um above the block's south edge and every 100 um
above that, and each VSS strap lies 50 um above a VDD strap. TopVia2 joins every TopMetal2
strap to each TopMetal1 strap of its net that it crosses. Over the block this gives 21 VDD
straps with 1,483 connections and 20 VSS straps with 1,417 connections. If your grid is coarser
or has another offset, give its width, pitch and offset to ``make ir-sources``
(``IR_CHIP_WIDTH``, ``IR_CHIP_PITCH`` and ``IR_CHIP_OFFSET``) and run the top's IR check again.

IR drop
-------

The static IR drop is budgeted at 3% per rail from the chip's TopVia2 connections, with 2%
inside each partition and 1% at the top level. The chip's own drop down to those connections
adds to it. The sign-off's IR check feeds each level only where the level above feeds it in the
chip:

* The partition is fed at the TopVia1 stacks that the top places over ``u_partition1``, in the
  partition's own coordinates. The check was run with the stacks of each of the four instances,
  and ``u_partition1`` gave the highest drop (VSS 0.791, 0.818, 0.798 and 0.818 mV, VDD 0.668,
  0.683, 0.682 and 0.676 mV for ``u_partition0`` to ``u_partition3``).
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
     - 0.683 mV (0.057%)
     - 0.818 mV (0.068%)
     - ``signoff run signoff/vdp_partition.toml --only ir``
   * - top
     - 1% (12 mV)
     - 0.523 mV (0.044%)
     - 0.555 mV (0.046%)
     - ``signoff run signoff/vdp_top.toml --only ir``, with the partition's whole run
   * - sum
     - 3% (36 mV)
     - 1.206 mV (0.101%)
     - 1.373 mV (0.114%)
     -

These figures come from the layouts of commit ``e7caedc`` (partition power 39.7 mW, block
power 195 mW) and will be refreshed from the final sign-off run. The worst points of the two
levels lie apart, the partition's at its east and west edges and the top's in the strip, so the
sum overstates the drop at any one cell.

Scan
====

The block has 22 scan chains on ``scan_in[21:0]`` and ``scan_out[21:0]``: 16 partition chains on
bits 15 to 0 (chain c of partition p on bit 4p + c), four top clk_dsp chains on bits 19 to 16,
the top clk_bf chain on bit 20 and the top clk_apb chain on bit 21. Each chain lies in one clock
domain. Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` at 1. The scan outputs are 0
while ``test_mode`` is 0. Each partition chain holds 970 or 971 flops, the top clk_dsp chains
1,814 or 1,815, the clk_bf chain 1,373 and the clk_apb chain 243, so a full shift takes 1,815
scan_clk cycles.

What the block needs from the chip
==================================

* ``clk_dsp`` from the PLL, stopped only through the power-manager handshake.
* ``clk_bf`` and the ``bf_*`` stream routed together from the beamformer.
* ``clk_apb`` and an APB3 requester that accepts ``apb_pslverr``.
* ``rst_n`` of at least 20 ns, asynchronous.
* A frame-store controller that meets the ``spectrum_ready`` timing and duty above.
* ``test_mode`` and ``scan_en`` held at 0 outside test.
* TopMetal2 over the block for the chip's supply grid and routing, with a supply grid at least
  as dense as the one in section Chip grid. The block uses nothing above TopMetal1.
