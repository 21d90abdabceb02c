=======================
Nushagak-VDP interface
=======================

This document gives every port and register of ``vdp_top`` and every port of
``vdp_partition``, with the outcome wherever two requests can meet on one port, address or
resource. The function behind the ports, the record arithmetic and the derivations of the bounds
used here are in the Nushagak-VDP specification. All ports are active high unless the name ends
in ``_n``. A transfer on a valid/ready pair happens at a rising edge of its clock at which both
are high.

vdp_top ports
=============

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_dsp``
     - in
     - 1
     - clock
     - 120 MHz (8.333 ns), chip PLL
   * - ``clk_bf``
     - in
     - 1
     - clock
     - 60 MHz (16.667 ns), forwarded by the beamformer with ``bf_*``
   * - ``clk_apb``
     - in
     - 1
     - clock
     - 50 MHz (20.0 ns)
   * - ``scan_clk``
     - in
     - 1
     - clock
     - 25 MHz (40.0 ns), every domain in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low, at least 20 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 22
     - scan_clk
     - chain inputs: [15:0] partition p chain c on bit 4p + c, [19:16] top clk_dsp,
       [20] top clk_bf, [21] top clk_apb
   * - ``scan_out``
     - out
     - 22
     - scan_clk
     - chain outputs, same order, ANDed with ``test_mode`` (0 in ``func``)
   * - ``bf_valid``
     - in
     - 1
     - clk_bf
     - a sample is present
   * - ``bf_emission``
     - in
     - 1
     - clk_bf
     - first sample of an emission (read only with ``bf_valid``)
   * - ``bf_gate``
     - in
     - 1
     - clk_bf
     - first sample of a range gate (read only with ``bf_valid``)
   * - ``bf_data``
     - in
     - 64
     - clk_bf
     - {right Q, right I, left Q, left I}, 16-bit two's complement each, left I in [15:0]
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - clk_apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - clk_apb
     - read data, register output
   * - ``apb_pready``
     - out
     - 1
     - clk_apb
     - register output, low while clk_apb is in reset and for one cycle after
   * - ``apb_pslverr``
     - out
     - 1
     - clk_apb
     - register output, error of the access
   * - ``spectrum_valid``
     - out
     - 1
     - clk_dsp
     - a record beat is shown, register output
   * - ``spectrum_first``
     - out
     - 1
     - clk_dsp
     - the beat is a header, register output
   * - ``spectrum_last``
     - out
     - 1
     - clk_dsp
     - the beat is the last of its record, register output
   * - ``spectrum_data``
     - out
     - 64
     - clk_dsp
     - beat data, register output
   * - ``spectrum_ready``
     - in
     - 1
     - clk_dsp
     - the frame-store controller takes the beat shown
   * - ``pm_stop_req``
     - in
     - 1
     - async
     - power-manager stop request, level
   * - ``pm_stop_ack``
     - out
     - 1
     - clk_dsp
     - stop acknowledge, register output

Port timing in ``func`` at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget
   * - ``bf_*``
     - input delay 7.5 ns max, 0 min, against the ``clk_bf`` pin
   * - ``apb_*``
     - 8.0 ns input and output delay
   * - ``spectrum_valid``, ``spectrum_first``, ``spectrum_last``, ``spectrum_data``
     - 5.4 ns output delay
   * - ``spectrum_ready``
     - 5.4 ns input delay
   * - ``pm_stop_req``, ``pm_stop_ack``, ``rst_n``
     - asynchronous, at most 8.0 ns to the first flop or from the last
   * - every port in ``shift``
     - 16.0 ns each way against ``scan_clk``

Every input is assumed driven by ``sg13g2_buf_4`` and every output loads 20 fF.

Beamformer input
----------------

The beamformer has no backpressure, and the block takes a sample in every clk_bf cycle with
``bf_valid`` high. ``bf_emission`` starts gate 0 with the sample it marks. ``bf_gate`` without
``bf_emission`` starts the next gate with the sample it marks. A ``bf_gate`` in the same cycle as
``bf_emission`` is part of the emission marker. A gate holds 2\ :sup:`GATE_SHIFT` samples and
closes early at the next marker. Samples after a gate has closed and before the next marker are
ignored, as is everything before the first emission marker after a reset or restart. After a
chip reset, the first emission marker taken is one on the tenth clk_bf edge after ``rst_n`` rises
or later (the Nushagak-VDP specification, section First marker after a chip reset). A gate
marker that would start gate 128 is ignored and counted in ``MARKER_DROPS``. Its sample counts
toward gate 127 if that gate is still open. An emission must be at least 128 x 2\ :sup:`GATE_SHIFT`
samples long to carry all its gates.

Spectrum output
---------------

A record is 9 beats at 32 points, the design's length, and 17 beats at 64: a header beat with
``spectrum_first`` high, then the axial and lateral beats interleaved, with ``spectrum_last``
high on the final beat. The beat layout is in the Nushagak-VDP specification, section Record
format. Once ``spectrum_valid`` is high, the beat and its flags stay unchanged until it
transfers. The only exception is a clk_dsp reset, which takes ``spectrum_valid`` low at once,
also in the middle of a record. The beats of a record leave in order and records never
interleave, but ``spectrum_valid`` may be low between two beats of one record.

Records of one gate leave in emission order. Records of one partition leave in the order in which
it processes its gates. The order between gates of different partitions is free, so a checker must match records by the header's gate and refresh count. With
``spectrum_ready`` high in enough cycles, as given in the specification's section Output rate
and the spectrum_ready duty, no record is dropped. Below that, records are dropped whole and
counted in ``RECORD_DROPS``.

A gate that closes after the header beat of its partition's previous record (gates with the same
gate mod 4) finds the partition drained, at 64 points only when it closes at least 32 clk_dsp
edges after that beat. Its header beat then transfers no later than the 145th clk_dsp edge after
the clk_bf edge that closes the gate (the 241st at 64 points), or, if a record of another
partition holds the port, in the cycle after that record's last beat. The bound holds while
``spectrum_ready`` is high, with no reset of any domain and no stop (``pm_stop_req`` or
``pm_stop_ack`` high) from 2N + 16 clk_dsp cycles before the gate closes (80 at 32 points, 144 at
64) until its header beat, and when no gate before it in the stream was left out. The Nushagak-VDP specification, section Record latency, gives
the steps.

Power-manager stop
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Event
   * - 1
     - The power manager raises ``pm_stop_req`` while ``pm_stop_ack`` is low. The block sees it
       two clk_dsp edges later. While the gate FIFO holds entries, the dealer holds one, or fewer
       than three edges have passed since the last stop, the port and the processing branch run
       as usual.
   * - 2
     - Once none of these holds, no new beat is shown. The beat shown on the port stays until it
       transfers.
   * - 3
     - On the edge that takes that beat, or the next edge if none is shown, ``spectrum_valid``
       falls and the processing branch takes its last edge. One edge later ``pm_stop_ack`` rises.
       With ``spectrum_ready`` high it rises at most 0.75 us after ``pm_stop_req``, plus up to
       36 edges for each gap that a short emission or an overflow left among the gate FIFO's
       entries, and at most five edges after it when the gate FIFO is empty and the dealer holds
       no entry.
   * - 4
     - The power manager may stop clk_dsp. It must restart the clock and then lower
       ``pm_stop_req`` no more than 0.9 us after ``pm_stop_ack`` rose.
   * - 5
     - Three clk_dsp edges after ``pm_stop_req`` falls, the processing branch runs again and
       ``pm_stop_ack`` falls. Beats held in the output queue are shown again.

The power manager may raise ``pm_stop_req`` again as soon as ``pm_stop_ack`` has fallen. The
handshake leaves the running time that the gate FIFO needs between two stops, by waiting in
step 1. The frozen time in any interval of one emission period must stay within the per-emission bound of
the specification, 21.8 us at 25 kHz PRF at 32 points (4.8 us at 64). The frame-store controller
must keep ``spectrum_ready`` working during step 2, or the acknowledge never comes.

APB3 port
---------

The register file is an APB3 completer with no wait states. ``apb_pready`` is a register that the
clk_apb domain reset clears, and it is high in every other cycle, so an access completes in its
first access cycle. After the raw reset of clk_apb ends, ``apb_pready`` rises on the third clk_apb
edge, and an access that waited completes on the fourth.
A write takes effect at the end of that cycle. Read data is sampled at the end of the setup
cycle and shown in the access cycle, and ``apb_prdata`` is 0 during writes. ``apb_pslverr`` is
high in the access cycle for an address outside 0x000 to 0x030 or with ``apb_paddr[1:0]``
other than 0, for reads and writes alike. Such an access changes nothing and reads 0. A write to
a read-only register is ignored without error. No access waits on clk_dsp or clk_bf, so a
stopped or resetting clk_dsp or clk_bf never holds the bus.

Register map
============

All registers are 32 bits. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 65

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x5644_5001
   * - 0x004
     - ``RESET``
     - WO/RO
     - [0] clk_dsp, [1] clk_bf, [2] clk_apb soft reset. Writing 1 starts a pulse of 8 clk_apb
       cycles (160 ns). Reads 1 while the pulse runs. Writing 0 has no effect. (0)
   * - 0x008
     - ``GATE_SHIFT``
     - RW
     - [2:0] samples per gate as a power of two, 2 to 6. A value written to [2:0] below 2 is
       stored as 2 and one above 6 as 6. Bits [31:3] are ignored. (2)
   * - 0x00C
     - ``WINDOW``
     - RW
     - [1:0] 0 rectangular, 1 Hann, 2 Hamming, 3 Blackman (1)
   * - 0x010
     - ``SCALE``
     - RW
     - [5:0] right shift after each transform stage: [1:0] stage 0, [3:2] stage 1, [5:4]
       stage 2, 0 to 3 each (6'b101010)
   * - 0x014
     - ``LOG_OFFSET``
     - RW
     - [8:0] subtracted from the raw log code (32)
   * - 0x018
     - ``KZ``
     - RW
     - [15:0] axial velocity factor, signed (256)
   * - 0x01C
     - ``KX``
     - RW
     - [15:0] lateral velocity factor, signed (256)
   * - 0x020
     - ``STATUS``
     - RO
     - [0] clk_dsp settings pending, [1] clk_bf setting pending, [2] clk_dsp in reset,
       [3] clk_bf in reset
   * - 0x024
     - ``MARKER_DROPS``
     - RO
     - [15:0] gate markers past gate 127, also in an emission that a full gate FIFO has cut,
       saturating (0)
   * - 0x028
     - ``FIFO_OVERFLOWS``
     - RO
     - [15:0] emissions cut or lost whole at a full gate FIFO, saturating (0)
   * - 0x02C
     - ``RECORD_DROPS``
     - RO
     - [15:0] records dropped by the four lanes together, saturating (0)
   * - 0x030
     - ``RECORDS``
     - RO
     - [15:0] records sent, wrapping (0). A record counts when its last beat enters the output
       stage, before it transfers at the port, so the count can lead the port by one record.

Settings
--------

``WINDOW``, ``SCALE``, ``LOG_OFFSET``, ``KZ`` and ``KX`` form the clk_dsp held copy, and
``GATE_SHIFT`` the clk_bf held copy. Each copy has a pending bit. The bit is set to 1 by a
clk_apb reset, by every write to a register of its copy, and when its destination domain leaves
reset. It is cleared when the registers are captured into the held copy at the start of a
transfer, which happens as soon as the previous transfer has completed and the destination is
out of reset. A set in the same cycle as the capture wins. The held copy stays stable during a
four-phase request and acknowledge, and the destination takes it within about 0.1 us at clk_dsp
and 0.15 us at clk_bf. ``STATUS[0]`` and ``STATUS[1]`` read the pending bits, so a 0 means that
the latest write has been captured, not that it has arrived.

The clk_dsp settings take effect together at each partition's next gate start, which also fixes
the Kz and Kx of that gate's record, so every record uses one complete setting. ``GATE_SHIFT``
takes effect at the next emission marker. To give every gate of an emission the same setting,
write the settings between emissions.

Status
------

``MARKER_DROPS`` and ``FIFO_OVERFLOWS`` are counted in clk_bf and cleared by a clk_bf reset.
``RECORD_DROPS`` and ``RECORDS`` are counted in clk_dsp and cleared by a clk_dsp reset. Each
pair crosses to clk_apb as a held copy that is sent again as soon as the previous transfer ends,
so while clk_apb and the source clock run, a read shows a value at most about 0.3 us old. A
transfer that a stop of either clock holds completes first when the clock restarts, with the
value from before the stop, so the value is up to date only within two transfers of running
time after either clock restarts. After a clk_apb reset the copies read 0 until
their next transfer. ``STATUS[2]`` and ``STATUS[3]`` follow the clk_dsp and clk_bf domain
resets through a two-stage synchronizer in clk_apb. They are 1 from a clk_apb reset until
clk_apb has seen the domain out of reset.

vdp_partition ports
===================

The partition has one clock, ``clk_dsp``, driven from the top's processing branch of clk_dsp (in
``shift``, ``scan_clk`` through the top's root mux and the open clock gate). Every output is a
register output.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_dsp``
     - in
     - 1
     - the partition's only clock
   * - ``rst_n``
     - in
     - 1
     - clk_dsp domain reset from the top's synchronizer, active low, asynchronous assert
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains. ``scan_out`` is tied low in RTL and connected by the stitching step.
   * - ``sample_valid``
     - in
     - 1
     - an entry is offered
   * - ``sample_ready``
     - out
     - 1
     - the partition takes an entry. Low in reset and during a flush.
   * - ``sample_data``
     - in
     - 64
     - {QR, IR, QL, IL} gate averages, IL in [15:0]
   * - ``sample_empty``
     - in
     - 1
     - flagged empty entry for a missing gate. It clears the gate's history and gives no result.
   * - ``sample_flush``
     - in
     - 1
     - level request to restart after a clk_bf reset
   * - ``sample_flush_done``
     - out
     - 1
     - the flush is applied. Held while ``sample_flush`` is high, low after it falls.
   * - ``config_window``
     - in
     - 2
     - 0 rectangular, 1 Hann, 2 Hamming, 3 Blackman
   * - ``config_scale``
     - in
     - 6
     - [1:0] stage 0, [3:2] stage 1, [5:4] stage 2 right shift, 0 to 3
   * - ``config_log_offset``
     - in
     - 9
     - subtracted from the raw log code
   * - ``config_kz``, ``config_kx``
     - in
     - 16
     - axial and lateral velocity factors, signed
   * - ``result_valid``
     - out
     - 1
     - one log code
   * - ``result_first``
     - out
     - 1
     - with the first code of a gate (sideband 0, first bin out of the transform)
   * - ``result_sideband``
     - out
     - 1
     - 0 for s+, 1 for s-
   * - ``result_bin``
     - out
     - 6
     - bin index k, 0 to ``FFT_POINTS`` - 1 (0 to 31, bit 5 low), natural order (k >= N/2 is
       a negative frequency)
   * - ``result_code``
     - out
     - 8
     - log code
   * - ``result_kz``, ``result_kx``
     - out
     - 16
     - ``config_kz`` and ``config_kx`` as sampled at the gate's start, held until the next gate
       start, so valid with ``result_first``
   * - ``result_done``
     - out
     - 1
     - one-cycle pulse, the gate's centroids and tags below are final
   * - ``result_gate``
     - out
     - 5
     - local gate, valid with ``result_done``
   * - ``result_emission``
     - out
     - 8
     - emission of the gate's newest entry, counted from the last reset or flush, valid with
       ``result_done``
   * - ``result_history``
     - out
     - 7
     - valid emissions in the window, 1 to 64, valid with ``result_done``
   * - ``result_centroid_plus``, ``result_centroid_minus``
     - out
     - 10
     - signed centroids of s+ and s-, bins with four fractional bits, valid with
       ``result_done``
   * - ``result_zero``
     - out
     - 2
     - [0] s+ power sum zero, [1] s- power sum zero, valid with ``result_done``

Port budgets (share of the 8.333 ns period outside the partition):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports
     - Outside the partition
   * - ``sample_valid``, ``sample_data``, ``sample_empty``, ``sample_flush``, ``config_*``
     - 3.333 ns (40%)
   * - ``sample_ready``, ``sample_flush_done``, ``result_*``, ``scan_out``
     - 4.167 ns (50%)
   * - ``rst_n``
     - 4.167 ns (50%)

Entries
-------

An entry transfers when ``sample_valid`` and ``sample_ready`` are high. ``sample_ready`` is
registered and is high while the partition can take an entry: the two-entry input queue has a
free place and the write would stay within 32 entries of the oldest gate not yet read. Entries
arrive in order of local gate, 32 per emission. Empty entries count as entries.

Results
-------

A gate that is not empty gives exactly ``2 x FFT_POINTS`` codes with ``result_valid``: the N codes
of s+ (``result_sideband`` 0), then the N codes of s-, each bin once per sideband, in the
transform's output order. ``result_first`` comes with the first of them. ``result_done`` follows
the last code of the gate, and comes before ``result_first`` of the gate after the next. The
partition never waits for its output. An empty entry gives no codes and no ``result_done``.

``config_window``, ``config_scale``, ``config_log_offset``, ``config_kz`` and ``config_kx`` are
sampled together when the gate's first read starts, and hold for both spectra of the gate.
``result_kz`` and ``result_kx`` change only at that sample. The next gate's first read starts at
least 2 x ``FFT_POINTS`` cycles later, which is 13 cycles or more after the gate's
``result_first`` at 32 points (45 at 64).

Flush
-----

When ``sample_flush`` rises, ``sample_ready`` falls. The partition finishes the gate it is
reading, including its codes and ``result_done``, drops the entries that it has not started,
clears every gate's history and returns its write and read positions to emission 0, gate 0.
It then raises ``sample_flush_done`` and holds it until ``sample_flush`` falls. The dealer keeps
``sample_valid`` low while ``sample_flush`` is high.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Several lanes hold a complete record
     - The output queue grants them round-robin and sends each record whole. The order between
       lanes is free. Records of one gate leave in emission order.
   * - Corner-turn write against a read of the same bank
     - The read goes first and the write waits one cycle. Reads change bank every cycle, so the
       write never waits longer.
   * - APB access while clk_apb is in reset
     - ``apb_pready`` stays low. The access completes on the fourth clk_apb edge after the raw
       reset ends, with the reset values.
   * - APB access while clk_dsp or clk_bf is in reset
     - The access completes at once. A settings write sets the pending bit and is sent when the
       domain leaves reset. ``STATUS`` shows the domain in reset.
   * - APB access in the first cycle after a clk_dsp or clk_bf reset
     - Completes at once. ``STATUS[2]`` or ``STATUS[3]`` may still read 1 for up to three
       clk_apb cycles.
   * - Setting written while a gate is in flight
     - The gate finishes with the setting it started with. The new setting takes effect at each
       partition's next gate start, or at the next emission marker for ``GATE_SHIFT``.
   * - Settings write while the previous write is being transferred
     - The held copy stays stable and the transfer completes with the older values. The write
       sets the pending bit, so a second transfer follows with the newest values. The destination
       always ends with the register values.
   * - ``pm_stop_req`` while a beat is shown
     - The beat stays until it transfers, then ``spectrum_valid`` falls and the acknowledge
       follows. No beat is shown twice or lost.
   * - ``pm_stop_req`` raised again right after a stop
     - The acknowledge waits until the gate FIFO reads empty, at most 77 cycles with
       ``spectrum_ready`` high, plus up to 36 cycles for each gap among its entries. No entry is
       dropped.
   * - ``pm_stop_req`` held past 0.9 us
     - The handshake runs as usual. While the beamformer streams, the gate FIFO can fill, and the
       rest of that emission is then dropped as for a full FIFO below.
   * - ``pm_stop_req`` during a clk_dsp reset
     - ``pm_stop_ack`` stays low until the reset ends. The handshake then runs as usual.
   * - clk_dsp reset while stopped
     - ``pm_stop_ack`` falls with the reset. If ``pm_stop_req`` is still high afterwards, the
       handshake runs again.
   * - Gate FIFO write against a full FIFO
     - The entry and the rest of that emission are dropped and ``FIFO_OVERFLOWS`` counts one.
       The dealer sends the lost gates as empty entries when the next emission starts. An
       emission whose gate 0 finds the FIFO full is lost whole and counted the same way, and the
       dealer sends it as 128 empty entries before the next emission that is written, so the
       refresh count still counts it and every gate's history restarts. Up to 255 emissions in a
       row are counted so.
   * - Emission marker before gate 127
     - The open gate closes and is written. The dealer sends the missing gates of the old
       emission as empty entries.
   * - Gate marker past gate 127
     - Ignored and counted in ``MARKER_DROPS``.
   * - Two or three soft resets written together
     - Each pulse starts in the same cycle and runs its full 160 ns. A clk_apb soft reset among
       them does not shorten the others. With clk_dsp and clk_bf reset together, the restart
       handshake still runs after both end.
   * - ``RESET`` bit written while its pulse runs
     - The pulse starts again and ends 8 cycles after the last write.
   * - Write that starts a clk_apb soft reset
     - The write completes. ``apb_pready`` falls in the next cycle and rises on the third clk_apb
       edge after the raw reset ends.
   * - ``sample_valid`` while ``sample_flush`` is high
     - Not offered by the dealer. ``sample_ready`` is low, so nothing transfers.
   * - A record cut by a clk_dsp reset
     - ``spectrum_valid`` falls at once. The frame-store controller re-frames at the next
       ``spectrum_first``.
