==========================
Nushagak-VDP specification
==========================

The design
==========

Nushagak-VDP is the transverse-oscillation vector Doppler processor of a vascular ultrasound
ASIC, built in IHP SG13G2 at 120 MHz. The beamformer beside it sends two receive lines per
emission, apodized into lateral quadrature, as 16-bit baseband I and Q. The block averages
them into 128 range gates and, for every gate, computes the power spectra of the two
single-sideband signals over the last 32 emissions. It maps each gate's pair of spectra into an
axial and a lateral velocity spectrum, adds the two centroid velocities, and sends the result
as a record of 8-bit log values on a 64-bit valid/ready port. APB3 sets the gate length, the
window, the transform scaling, the log offset and the velocity scale factors.

The block is hardened in two levels. Four identical partitions (``vdp_partition``, instances
``u_partition0`` to ``u_partition3``) each own 32 gates and four 512x64 SRAMs. The top
(``vdp_top``) holds the beamformer front end, the gate FIFO, the dealer, four result lanes, the
output queue, the APB3 register file and the clock and reset logic. Every port and register is
given in the Nushagak-VDP interface document. This document tells you how the block works and
how its sizes, margins and budgets were derived.

The transform length is the package parameter ``FFT_POINTS``, and the design's value is 32. The
first synthesis counted 136,449 cells at 32 points and 163,397 at 64, and 32 brings the total
nearest the planned 83,000 (run record First synthesis: cell count and transform length). The RTL
also builds at 64 points. At 32 points a gate takes 64 cycles, all 128 gates refresh every 2,048
cycles, a record is 9 beats and the window spans the last 32 emissions. Figures below are given at
32 points first, and at 64 where the length changes them.

Data flow
=========

Samples flow from the west edge to the east edge. The table lists the units in that order.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Level, clock
     - Job
   * - ``vdp_bf_frontend``
     - top, clk_bf
     - Sums 2\ :sup:`GATE_SHIFT` samples per gate and writes one gate FIFO entry per gate.
   * - ``vdp_gate_fifo``
     - top, clk_bf to clk_dsp
     - 16 entries of 80 bits in flip-flops, Gray pointers.
   * - ``vdp_dealer``
     - top, clk_dsp
     - Restores 128 entries per emission and sends gate g to partition g mod 4 as local gate
       g div 4, through a stage beside each partition.
   * - corner-turn buffer
     - partition
     - Four banks of 512x64, written across gates and read along slow time.
   * - read sequencer
     - partition
     - Two passes of ``FFT_POINTS`` reads per gate, oldest emission first.
   * - SSB former and window
     - partition
     - Forms s+ and s-, applies the selected window.
   * - transform
     - partition
     - Radix-4 single-path delay-feedback pipeline, one sample per cycle.
   * - power, log and centroid
     - partition
     - Power, 8-bit log code, power sums and an iterative centroid divider.
   * - ``vdp_lane`` (four)
     - top, clk_dsp
     - Double buffer of two spectra per gate, maps them into axial and lateral spectra and
       reads out one record beat per cycle.
   * - ``vdp_output_queue``
     - top, clk_dsp
     - Round-robin between lanes, an 8-beat FIFO and a two-entry output stage at the east
       edge. Holds the power-manager stop handshake.
   * - ``vdp_apb_registers``
     - top, clk_apb
     - Register file, soft resets, transfers of settings and status between clocks.
   * - ``vdp_clock_reset``
     - top
     - Root clock muxes, the processing clock gate, one reset synchronizer per domain and the
       reset indicators between domains.

Front end
---------

The front end looks at ``bf_emission`` and ``bf_gate`` only in cycles with ``bf_valid`` high.
An emission marker starts gate 0 with the sample it marks, whatever ``bf_gate`` shows in that cycle.
A gate marker starts the next gate with the sample it marks. A gate closes when it holds
2\ :sup:`GATE_SHIFT` samples, and the clk_bf edge that takes its last sample also writes its
FIFO entry and advances the write pointer, because clk_bf may stop after any edge. A gate that
is still open when the next marker arrives closes early at that marker, and its entry is written
on the marker's edge. Samples that arrive after a gate has closed and before the next marker
are ignored.

``GATE_SHIFT`` is taken from the clk_bf held copy at each emission marker, so every gate of an
emission has the same length. A gate marker that would start gate 128 is discarded and counted
in ``MARKER_DROPS``. The samples after it still count toward gate 127 until that gate is full.
After a reset, and after a restart, the front end ignores everything until the next emission
marker.

The front end writes only gates that it has seen. Gates that never arrived are restored by the
dealer, so the front end needs no time to fill them in before the next emission starts.

The front end takes the stream into registers on the falling edge of clk_bf and decodes it at the
next rising edge, the edge that took it directly up to 1.4, so every count and entry above is
unchanged. The beamformer may change the stream right at its rising edge (a minimum input delay
of 0 ns at the pin), and the stream is valid from 7.5 ns after one rising edge until the next,
so the falling edge at 8.33 ns lies inside that window at any clk_bf insertion below 7.5 ns. A
rising-edge capture needs the whole clk_bf insertion as hold delay on each input path: on the
layouts of 1.4 the flow's hold repair put 370 cells with 150 ns of delay at the slow corner into
the inputs' fan-out, and the worst of them cost the top 0.64 ns of setup on the paths from
``bf_data`` through the sum into the gate FIFO. A stopped clk_bf stops after its falling edge
too, and the stream is held while it is stopped, so the word in the capture registers is the one
at the pins when the clock returns. The falling-edge registers lead the clk_bf scan chain
(section Test). The timing takes clk_bf with a 50% duty cycle, as its SDC clock is drawn, so the
beamformer's clock duty becomes part of the port budget: a high phase shorter than 8.33 ns by more
than the capture registers' setup slack would let the falling edge take the stream before it is
valid.

Gate FIFO and dealer
--------------------

An entry is 80 bits: ``{first[79], gate[78:72], lost[71:64], data[63:0]}``. ``gate`` is the
gate number (0 to 127) and ``first`` marks the first entry written after an emission marker.
``data`` holds the four component averages ``{QR, IR, QL, IL}``, with IL in bits [15:0].
``lost`` is read only with ``first`` set, and counts the emissions lost whole since the previous
first entry, saturating at 255.

A write against a full FIFO drops that entry and every later gate of the same emission, and
increments ``FIFO_OVERFLOWS`` once. The front end writes again from the next emission marker.
An emission whose gate 0 meets a full FIFO writes nothing and is lost whole. It counts once in
``FIFO_OVERFLOWS`` like a cut emission, and once in ``lost`` of the next first entry written.

The dealer restores exactly 128 entries per emission. A jump in the gate number, or an entry
with ``first`` set before gate 127 of the previous emission has been sent, makes it send flagged
empty entries (``sample_empty``) for the missing gates. A first entry with ``lost`` above 0 then
makes it send 128 empty entries for each lost emission before the new emission's gate 0, so the
partitions count the lost emissions and every gate's history restarts. An entry with a gate
number below the next expected one, or any entry before the first ``first`` after a reset, is
discarded.

The dealer plans each entry in the cycle after it loads it, and a gap takes one step of that plan,
in which each partition's stage is given the number of empty entries that fall to it, up to 32
per emission. The stage sends them at one per cycle while its partition accepts, ahead of the
data entries behind them, and the dealer reads on meanwhile. A gap of 64 gates thus reaches the
partitions in 16 cycles, and each lost emission in 32. A stage holds up to 63 empty entries and
two data entries. The dealer gives a stage empty entries only while it holds no data entry, so
that they always go out first, and waits for a stage whose two data places are taken. It follows
each stage's entries from the stage's registered acceptance, so no path from a partition reaches
its issue logic in the same cycle.

Partition
---------

Each partition keeps 32 gates x 64 emissions of the four streams in a corner-turn buffer of four
512x64 banks. The write index W and the read index R count entries (emission x 32 + local
gate), and slot = emission mod 64. The bank is slot mod 4 and the bank address is
``{slot[5:2], gate[4:0]}``.

* A write is accepted while W - R <= 31, because the next write would overwrite the oldest slot
  of a window that has not been read. ``sample_ready`` is registered and shows this condition.
* The sequencer processes gate R as soon as W > R. The first read of a gate follows the last
  read of the previous gate with no idle cycle.
* Per gate, a valid-emission count (0 to 64, saturating) is kept. Slots older than the count
  read as zero. A flagged empty entry sets the count to 0 and gives no result. Any other entry
  increments it.
* Each gate is read in two passes of ``FFT_POINTS`` reads, oldest emission first. Pass 1 feeds
  s+ and pass 2 feeds s-. At 32 points the window is the last 32 emissions.
* Reads move to the next bank every cycle, also across passes and gates, so a write that meets
  a read of its bank waits exactly one cycle.

Each bank's 64 read bits are registered beside the macro pins, with no logic between the pins
and the register, and the 4:1 bank mux follows one stage later. The SSB former, the window, the
transform, power and log follow as given in section Arithmetic. The transform is a
single-path delay-feedback pipeline of two radix-4 stages and one radix-2 stage at 32 points
(three radix-4 stages at 64), and every twiddle multiplier has at least two register stages. One
sample enters per cycle, so a gate (two spectra) takes 2N cycles and all 32 gates of a partition
take 64 N: 64 and 2,048 cycles at 32 points, 128 and 4,096 at 64.

Each partition sends per gate ``2 x FFT_POINTS`` log codes with their sideband and bin index on
``result_``, in the transform's output order, followed by a ``result_done`` pulse with the two
centroids, the zero-power flags and the gate's tags. The partition never stalls on its output.

The settings ``config_window``, ``config_scale``, ``config_log_offset``, ``config_kz`` and
``config_kx`` are sampled together at each gate start, so both spectra of a gate and its
velocities use one setting. The partition shows the sampled Kz and Kx on ``result_kz`` and
``result_kx`` until its next gate start.

Result lanes
------------

Each lane stores a gate's two log spectra in one half of a double buffer of two halves of 2N
bytes (64 bytes at 32 points, 128 at 64), written through clock gates, with each spectrum split
into eight banks by bin mod 8. At ``result_done`` it computes z, x, vz and vx (rule 7 below). Once the record is complete, and
the output queue grants it, the lane reads eight consecutive bins of each spectrum per cycle
(an 8:1 mux per bank and a byte rotator) and sends the whole record at one beat per cycle.
A half is busy from the first code of its gate until the last beat of its record has been read.
If both halves are busy when a gate's first code arrives, that gate's record is dropped whole
and counted in ``RECORD_DROPS``. Kz and Kx are sampled by the partition at the gate's start
(section Partition), and the lane takes them from ``result_kz`` and ``result_kx`` with the gate's
first code. That is 53 clk_dsp edges after the gate start at 32 points and 85 at 64 (counted in
the RTL simulation), and the partition's next gate start comes at least 2N edges (64 or 128)
after the last one, so the lane always takes the values of its own gate.

Output queue
------------

The queue grants, round-robin, a lane that holds a complete record, and reads the whole record
before it grants the next one. Beats go into an 8-beat FIFO and then into a two-entry output
stage at the east edge. The enables of that stage are the only loads of ``spectrum_ready``. A
beat transfers when ``spectrum_valid`` and ``spectrum_ready`` are both high at a clk_dsp edge.
Records of one gate leave in emission order. The order between lanes is free.

Throughput
----------

The throughput figure is ``refresh_cycles``: 32 times the mean interval, in clk_dsp cycles,
between successive records of one partition while its input queue is not empty. It is exactly
the read time of 32 gates, 2,048 cycles at 32 points (32 x 64) and 4,096 at 64, which is the
limit. There is no margin, so the sequencer must never leave an idle cycle between gates.

Record latency
--------------

A gate that finds its partition drained starts at once, and its record then leaves a fixed time
after the gate closes. Counted in clk_dsp edges after the clk_bf edge that closes the gate, with
``spectrum_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Step
     - Edges, 32 points
     - Total
     - Edges, 64 points
     - Total
   * - Write pointer through the three synchronizer stages, the dealer, the partition's input
       queue and the corner-turn write, to the sequencer's start
     - 10
     - 10
     - 10
     - 10
   * - First read to ``result_first`` at the lane
     - 51
     - 61
     - 83
     - 93
   * - The gate's 2N reads (section Output rate and the spectrum_ready duty counts from here)
     - 64
     - 125
     - 128
     - 221
   * - ``result_done`` after the last code (d)
     - 12
     - 137
     - 12
     - 233
   * - Lane, queue, FIFO and output register to the header beat
     - 8
     - 145
     - 8
     - 241

The 10, 51 and 83 edges are counted in the RTL simulation, and the other steps follow from the
design. ``make port-timing`` measures the totals, 145 and 241 edges. The sequencer counts a partition as drained once its transform has been idle for
2N + 16 cycles (80 at 32 points, 144 at 64). Before that, and while it reads a gate, the next gate starts only
on the sequencer's frame of N cycles, so that gates follow each other with no idle cycle
(section Throughput), and the record comes up to N - 1 cycles later. A record that is ready while
another partition's record holds the port follows its last beat in the next cycle. Behind a gap
that a short emission or an overflow left out, a partition takes the gap's empty entries first,
at one per cycle, so the gates behind the gap reach it up to 32 cycles later for each emission
that the gap spans.

At 32 points a gate that closes after the header beat of its partition's previous record always
finds the partition drained, because that beat leaves 135 edges after its gate's start, 71 after
the last read, and the new gate needs 10 more to start. At 64 points the header beat leaves 231
edges after its gate's start, only 103 after the last read, so the next gate must close at least
32 edges after that beat to find the partition drained (103 + 32 + 10 = 145 edges after the last
read). A gate that closes after the header but earlier than that waits for the sequencer's frame
or the drain, at most 16 edges more (257 edges in all). In ``make port-timing``, with gates of
random length and ``spectrum_ready`` high, every record whose gate closed 32 edges or more after
the previous header left within 241 edges, and gates that closed 31 edges after it left at 242.
The interface gives the resulting bound at the port.

Arithmetic
==========

The model and the RTL must agree bit for bit. In the rules below, round(x) for a real x means
floor(x + 0.5), ``>>>`` is an arithmetic (flooring) right shift,
rshr(v, s) is v for s = 0 and (v + 2\ :sup:`s-1`) >>> s otherwise (round half up), and
sat(v, B) clamps v to [-2\ :sup:`B-1`, 2\ :sup:`B-1` - 1]. N is ``FFT_POINTS``.

#. **Gate average.** Per gate and component, the front end sums up to 2\ :sup:`GATE_SHIFT`
   samples (``GATE_SHIFT`` 2 to 6). The entry component is sum >>> GATE_SHIFT, 16 bits, also
   when the gate closed early with fewer samples.

#. **Single sideband.** zL = IL + j QL and zR = IR + j QR.
   s+ = zL + j zR = (IL - QR) + j (QL + IR) and s- = zL - j zR = (IL + QR) + j (QL - IR),
   17-bit signed components. Slots older than the gate's history count give zero samples.

#. **Window.** Sample index n = 0 to N-1, with n = 0 the oldest emission in the window. The
   cosine table is C[m] = round(16384 cos(2 pi m / 64)) for m = 0 to 63. Let
   c1 = C[(64/N) n mod 64] and c2 = C[(128/N) n mod 64]. The weight w[n] (unsigned,
   0 to 32767) is:

   * rectangular: 32767
   * Hann: min(32767, 16384 - c1)
   * Hamming: 17695 - ((15073 c1 + 8192) >>> 14)
   * Blackman: 13763 - ((16384 c1 + 8192) >>> 14) + ((2621 c2 + 8192) >>> 14)

   Every weight is then clamped to [0, 32767]. Hamming and Blackman give 32768 at n = N/2, and
   the clamp keeps that sample at 32767 rather than wrapping it to 0. Each component becomes
   y = (x w + 16384) >>> 15, 17 bits signed.

#. **Transform.** Radix-4 decimation in frequency, D = 18 bits per component. The windowed
   input is sign-extended to D. N = 64 has three radix-4 stages with sub-block lengths
   L = 64, 16, 4. N = 32 has two radix-4 stages and one radix-2 stage with L = 32, 8, 2.
   In stage s, with Q = L/4, each radix-4 butterfly takes a0 to a3 = x[b+n], x[b+n+Q],
   x[b+n+2Q], x[b+n+3Q] for n = 0 to Q-1 and forms

   * t0 = a0 + a1 + a2 + a3
   * t1 = a0 - j a1 - a2 + j a3
   * t2 = a0 - a1 + a2 - a3
   * t3 = a0 + j a1 - a2 - j a3

   The radix-2 butterfly takes a0 = x[b] and a1 = x[b+1] and forms t0 = a0 + a1 and
   t1 = a0 - a1. Every t_q becomes sat(rshr(t_q, scale_s), D) per component, where scale_s is
   the ``config_scale`` field of stage s ([1:0] stage 0, [3:2] stage 1, [5:4] stage 2). In every
   stage but the last, t_q is then multiplied by W(q n 64 / L), with
   W(m) = exp(-j 2 pi m / 64), wr = round(16384 cos(2 pi m / 64)) and
   wi = round(-16384 sin(2 pi m / 64)) as 16-bit signed values:
   re = sat((tr wr - ti wi + 8192) >>> 14, D) and im = sat((tr wi + ti wr + 8192) >>> 14, D).
   Output q of a radix-4 butterfly goes to position b + n + q Q, and output q of a radix-2
   butterfly to position b + q. At N = 32, position 8 q1 + 2 q2 + q3 holds bin
   k = q1 + 4 q2 + 16 q3, where q1 and q2 (0 to 3) are the outputs of the two radix-4 stages and
   q3 (0 or 1) that of the radix-2 stage. At N = 64 the base-4 digits d2 d1 d0 of k give position
   d0 d1 d2. The reset value of ``config_scale`` is 6'b10_10_10.

#. **Power and log.** P = re\ :sup:`2` + im\ :sup:`2`, exact, 36 bits unsigned. If P = 0 the
   raw code is 0. Otherwise m = floor(log2 P), f = ((P << 3) >> m) & 7 (the three bits below
   the leading one) and raw = 8 m + f. The code is clamp(raw - config_log_offset, 0, 255).
   The reset value of ``config_log_offset`` is 32.

#. **Centroid.** With the signed bin ks = k for k < N/2 and ks = k - N otherwise,
   Sp = sum of P and Skp = sum of ks P over the spectrum. The centroid is
   c = trunc(16 Skp / Sp) (toward zero), clamped to [-512, 511], in bins with four fractional
   bits. If Sp = 0, c = 0 and the spectrum's zero flag is set.

#. **Lane mapping.** cp is the centroid of s+ and cm that of s-.
   z = (cp + cm + 16) >>> 5 and x = (cp - cm + 16) >>> 5, in whole bins, used mod N.
   vz = sat((Kz (cp + cm)) >>> 5, 16) and vx = sat((Kx (cp - cm)) >>> 5, 16), with Kz and Kx
   16-bit signed (reset value 256). Lp[k] and Lm[k] are the log codes of s+ and s- at bin k.
   The axial spectrum is A[k] = (Lp[(k + x) mod N] + Lm[(k - x) mod N] + 1) >> 1 and the
   lateral spectrum is T[k] = (Lp[(z + k) mod N] + Lm[(z - k) mod N] + 1) >> 1.

#. **Record.** A record has N/4 + 1 beats of 64 bits (9 at 32 points, 17 at 64), laid out as
   in section Record format.

Record format
=============

Beat 0 is the header, marked by ``spectrum_first``. Beats 1 + 2b and 2 + 2b, for
b = 0 to N/8 - 1, carry A[8b] to A[8b+7] and T[8b] to T[8b+7], with bin 8b + j in bits
[8j+7:8j]. ``spectrum_last`` marks the final beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [6:0]
     - gate, 0 to 127
   * - [7]
     - 0
   * - [15:8]
     - refresh count: the emission of this gate's newest entry, counted from 0 at the first
       emission after a reset or flush, 8 bits wrapping (``result_emission``). A cut emission
       still counts, and so do up to 255 emissions in a row lost whole at a full gate FIFO.
   * - [31:16]
     - vz, signed
   * - [47:32]
     - vx, signed
   * - [48]
     - s+ power sum zero
   * - [49]
     - s- power sum zero
   * - [50]
     - history not full (history count < N)
   * - [55:51]
     - 0
   * - [62:56]
     - history count, 1 to 64 (the raw count, also at 32 points)
   * - [63]
     - 0

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 26 48

   * - Clock
     - Period
     - Source
     - Drives
   * - clk_dsp
     - 8.333 ns
     - chip PLL
     - dealer, gate FIFO read side, partitions and lanes (through the processing clock gate),
       output queue, stop handshake, clk_dsp sides of the APB crossings
   * - clk_bf
     - 16.667 ns
     - forwarded by the beamformer
     - front end, gate FIFO write side, clk_bf side of the APB crossings
   * - clk_apb
     - 20.0 ns
     - control fabric
     - register file and soft reset timing
   * - scan_clk
     - 40.0 ns
     - tester
     - every domain in ``shift``, through the root muxes

The three functional clocks are asynchronous to each other. clk_dsp is stopped by the power
manager only after the stop handshake (section Stops). clk_bf stops between acquisitions without
notice. Nothing in the block waits on a clock of another domain, so a stopped clock never hangs
APB or the output port.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, every root mux selects
``scan_clk``, every reset synchronizer is bypassed and every asynchronous reset comes from the
``rst_n`` pin alone.

Resets
======

Each domain has a separate reset. Its raw reset is ``rst_n & ~(soft_X & ~test_mode)``, where
``soft_X`` is the domain's soft reset bit. The raw reset asserts the domain reset at once and
releases it through the domain's ``vdp_reset_sync`` after two edges of the domain's clock.
A domain whose clock is stopped when its raw reset ends stays in reset until the clock returns.
The soft reset bits and their pulse counter are in clk_apb logic that only ``rst_n`` resets,
through a synchronizer of its own, so a clk_apb soft reset runs to its full length.

Reset distribution
------------------

The clk_dsp reset is the block's widest net: one synchronizer in the strip releases 694 top
registers and the four partitions' ``rst_n``, and each ``rst_n`` releases 3,882 registers within
the same cycle. Both levels build it as a tree placed by script before the clock tree, from where
the reset pins lie (``flow/common/reset_tree.tcl``):

* At the top, the synchronizer drives the tree through ``sg13g2_dlygate4sd3_1`` and
  ``sg13g2_buf_16`` in series, which delay every pin alike for removal margin.
* In each partition, a second ``sg13g2_buf_16`` follows the ``rst_n`` port's buffer, and the
  branches beside the port hang on the first trunk buffer towards them rather than on the port's
  buffers. The nearest reset pin then lies six buffers behind ``rst_n``, while the farthest gains
  only one. A delay cell at the root would cost the recovery margin three times what it gives
  removal, since its delay grows more from the fast corner to the slow one than a buffer's.
* Leaves of ``sg13g2_buf_2`` drive at most eight reset pins, the Liberty fanout limit, within
  60 um.
* A level of ``sg13g2_buf_4`` gathers at most eight leaves within 150 um, and a level of
  ``sg13g2_buf_8`` eight of those within 400 um. No group encloses part of a macro, so no wire runs
  across or around an SRAM or a partition.
* A trunk of ``sg13g2_buf_16`` a 300 um pitch apart runs from the source along the longer side of
  the loads (down the partition's west margin, along the top's strip), and each subtree hangs on
  the nearest trunk buffer, through a ``sg13g2_buf_16`` beside it where the fanout limit requires.
  Edges over 300 um get ``sg13g2_buf_8`` repeaters.

Each level is sized for its load rather than built of the largest buffer. The recovery margin is
set mostly by the trunk and the repeaters on the longest branch.

The tree replaces the buffers that placement put on the reset, and repair may not change it. Its
delay is therefore fixed by the design, not by hold repair. The nearest pin lies at least four
buffers behind the source (six in the partitions), which is the removal margin built into the
tree. The kit's Liberty 0.1.4 reads the early paths faster than 0.1.3, because the lower end of
its pin capacitance range is lower, and with four buffers the partition's removal margin at the
fast corner fell to 0.14 ns under the 0.2 ns floor, which stays on the nominal figures beside
the crosstalk bound of section Signal integrity.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Reset path
     - Farthest pin, slow
     - Nearest pin, fast
   * - synchronizer to the top's reset pins
     - 2.91 ns
     - 0.60 ns
   * - synchronizer to a partition's ``rst_n``
     - 1.58 to 2.25 ns
     - 0.58 to 0.86 ns
   * - a partition's ``rst_n`` to its reset pins
     - 2.09 ns
     - 0.36 ns

The figures are the flat check's, measured along the recovery and removal paths with the 5%
derates, on the release run of 1.3 (runs/023).

No port accepts a transfer while the logic behind it is in reset. ``apb_pready`` is low while
the clk_apb domain is in reset, up to the third clk_apb edge after its raw reset ends, and a
pending access completes on the fourth.
``sample_ready`` is low while a partition is in reset. The front end writes nothing while
clk_dsp is in reset.

What a reset of one domain does
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Effect of its reset alone
   * - clk_dsp
     - Clears the dealer, the partitions, the lanes, the output queue and the clk_dsp held
       settings (back to their reset values). A record on the port is cut, and the frame-store
       controller re-frames at the next ``spectrum_first``. The gate FIFO is emptied and the
       front end waits for the next emission marker after the reset. Every gate's history
       restarts at zero and the refresh count restarts at 0.
   * - clk_bf
     - Clears the front end, the gate FIFO's write pointer and the clk_bf held setting, and sets a
       restart request (a level in clk_bf). The dealer drops the old FIFO entries and asserts
       ``sample_flush`` to all four partitions. Each partition finishes the gate in progress,
       drops its queued entries, clears every history and returns W and R to emission 0, gate 0,
       then raises ``sample_flush_done``. When all four report done, the dealer resets its gate
       and emission counters and acknowledges. The front end writes nothing until that
       acknowledge, then waits for an emission marker.
   * - clk_apb
     - Returns every register to its reset value and sets both pending bits, so the defaults
       are sent again to clk_dsp and clk_bf. The status copies read 0 until their next
       transfer. The clk_dsp and clk_bf domains keep running with their held settings until the
       defaults arrive.

After a reset of clk_dsp or clk_bf alone, the register values are sent again as soon as clk_apb
sees the domain leave reset (the end of the destination's reset sets the pending bit). They
arrive about 0.2 us after the reset ends. A gate or emission that starts before they arrive uses
the reset values.

Records around a reset
----------------------

A checker of the output port must accept exactly the following after each reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Records after it
   * - clk_bf
     - Each partition finishes the gate it was reading, so records of the old acquisition may
       follow the reset, in order and unchanged, until that partition's first new record. Gates
       queued in the partitions and entries in the gate FIFO are lost, except an entry that the
       dealer takes on the first two or three clk_dsp edges after the reset (section Crossings),
       which may still give its record, unchanged. New records start from an empty history with
       refresh count 0, at the first emission marker that the front end sees after the restart
       acknowledge. A marker that arrives before the acknowledge is ignored, and the records then
       start at the next marker.
   * - clk_dsp, ``rst_n``
     - No record from before the reset follows it. A record on the port is cut, and the beats
       that left before the cut are those of that record. Queued gates and FIFO entries are lost.
       New records start from an empty history with refresh count 0, at the first emission
       marker after the reset.
   * - clk_apb
     - No record is lost. The settings return to their reset values, which reach clk_dsp and
       clk_bf within about 0.2 us and apply from each unit's next gate start or emission marker.

An APB access in the first cycle after any reset completes normally. An access made while
clk_apb is in reset waits with ``apb_pready`` low and completes on the fourth clk_apb edge after
the raw reset ends (interface, section APB3 port).

First marker after a chip reset
-------------------------------

After ``rst_n`` rises, the front end takes no marker until both its restart request and the gate
FIFO's clear have ended. Counted in edges after ``rst_n`` rises:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Edge
   * - clk_dsp reset ends
     - clk_dsp 2
   * - Restart acknowledge rises, after the dealer's 8-cycle flush
     - clk_dsp 10
   * - Restart request falls (three synchronizer stages and the request register)
     - clk_bf 4 after the acknowledge
   * - First marker free of the restart
     - clk_bf 5 after the acknowledge
   * - clk_bf reset ends
     - clk_bf 2
   * - Clear request seen in clk_bf, then acknowledged
     - clk_bf 4, 5
   * - Clear request falls in clk_dsp (two synchronizer stages and the request register)
     - clk_dsp 3 after clk_bf 5
   * - Clear acknowledge falls in clk_bf
     - clk_bf 3 after that
   * - First marker free of the clear
     - clk_bf 4 after the clear request falls

Each count starts at the first edge strictly after the event before it. The later of the two free
edges takes the first marker. The restart acknowledge rises 75 to 83.3 ns after ``rst_n``, so the
restart is free on clk_bf 9 or 10, depending on the phase. The clear request falls two to three
clk_dsp periods after clk_bf 5, which is after clk_bf 6 unless the two edges fall within the 1 ps
by which a clk_bf period exceeds two clk_dsp periods, so the clear is free on clk_bf 10. The
first marker taken is therefore the one on the tenth clk_bf edge after ``rst_n`` rises (150.0 to
166.7 ns at the nominal periods). An emission marker on an earlier edge is ignored, and the
records then start at the next marker.

These counts hold where every synchronizer takes a change on the first edge after it, as in the
RTL simulation. In silicon a synchronizer can take it one edge later. The clear's path has three
such crossings into clk_bf and one into clk_dsp, so a beamformer that must not lose its first
emission sends it no earlier than 225 ns after ``rst_n`` rises.

A soft reset is counted from the clk_apb edge that takes the write to ``RESET``, and its raw reset
ends 8 clk_apb edges (160 ns) later. After a clk_dsp soft reset only the clear holds the front
end. Its request falls on the fifth clk_dsp edge after the raw reset ends (two for the domain's
synchronizer and three as in the table), and the clear is free 4 clk_bf edges later, 243 to
268 ns after the write at the nominal periods. After a clk_bf soft reset only the restart holds
it, and the restart is free 5 clk_bf edges after the dealer's acknowledge, as in the table. The
dealer acknowledges once clk_dsp has seen clk_bf leave reset and every partition has finished the
gate it is reading and flushed, which can add up to 2N clk_dsp cycles (533 ns at 32 points,
1,067 ns at 64). In ``make port-timing`` (RTL simulation, 12 write times at two clk_bf phases)
the first free clk_bf edge was the 15th or 16th after the write for a clk_dsp soft reset (247 to
263 ns) and the 17th to 20th for a clk_bf soft reset with the partitions idle (271 to 320 ns).
With the partitions reading it was at most the 40th (665 ns) at 32 points and the 71st
(1,171 ns) at 64.

Crossings
---------

Each side of a crossing (the gate FIFO and every request and acknowledge pair) is reset
asynchronously only by its own domain. The other domain's reset reaches it as a flag through a
two-stage synchronizer, and the flag clears that side synchronously. Pointers and requests pass
through three stages, one more than the flag, so the flag blocks them before a value changed by
the reset can be taken. A reset whose partner may have its clock stopped is held as a request
until the partner acknowledges it. For a clk_dsp reset this is the clear request of the gate
FIFO, and for a clk_bf reset it is the restart request, so a side whose clock was stopped
clears itself on its first edges after the clock returns and transfers nothing before that. The
settings and status transfers need no such request. A source starts a transfer only after it has
seen the acknowledge low, and a destination that missed the flag takes the held copy again,
already settled, so the four-phase handshake recovers when the stopped clock returns.

The flag blocks the other side only from its third edge after the reset, so that side can still
read on its first two edges. The registers that it reads without a synchronizer, the gate FIFO's
words and the held copies, therefore have no reset, and a reset never changes them. A word
changes only when the front end writes it, which it does not do until the restart or clear
handshake has blocked the read side. A held copy changes only at the start of a transfer, which
waits until the previous acknowledge has been seen low, so no capture is under way.

A reset returns a pointer or a request to its reset value in one step, which for a pointer is not
a Gray step, so a synchronizer can pass a mix of old and reset bits. Counted in edges of the
reading side after the reset, with every synchronizer taking a change on the first edge after it,
the flag shows after edge 2 and blocks from edge 3, while the changed value shows after edge 3 and
would be used at edge 4. A synchronizer that takes a change one edge later moves the flag's block
to edge 4, which is still no later than the first use of any bit of the changed value, since that
value can arrive only on time or later. The reads before the block use the old value and take
words that the reset left unchanged. The crossing unit bench (``make unit-crossing``) sweeps a
clk_bf reset over every clk_dsp phase of seven cycles after a gate FIFO write, and a source reset
over a settings and a status transfer, with each of these synchronizers on time and one edge late.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Register
     - Direction
     - Why a reset of its own domain is safe
   * - Gate FIFO write pointer (Gray, three stages)
     - clk_bf to clk_dsp
     - The restart request blocks the reads before the cleared pointer shows. The write side's
       clear after a clk_dsp reset comes while the read side is blocked, from its reset until the
       clear acknowledge has fallen.
   * - Gate FIFO read pointer (Gray, three stages)
     - clk_dsp to clk_bf
     - The clear request blocks the writes and the full flag's use before the cleared pointer
       shows.
   * - Gate FIFO words (no reset)
     - clk_bf to clk_dsp
     - Only a write changes them. The dealer reads a word only after the synchronized write
       pointer shows it written.
   * - Gate FIFO clear request (two stages)
     - clk_dsp to clk_bf
     - It is the flag of a clk_dsp reset and is set by it. It stays set until acknowledged.
   * - Gate FIFO clear acknowledge (two stages)
     - clk_bf to clk_dsp
     - A clk_bf reset that clears it before it is seen leaves the request set, and the write
       side answers again after its reset.
   * - Front end restart request (two stages)
     - clk_bf to clk_dsp
     - It is the flag of a clk_bf reset and is set by it. It stays set until acknowledged.
   * - Dealer restart acknowledge (three stages)
     - clk_dsp to clk_bf
     - A clk_dsp reset that clears it before it is seen leaves the request set, and the dealer
       flushes and answers again after its reset. The gate FIFO's clear holds the front end
       meanwhile.
   * - Out-of-reset flags of the three domains (two stages)
     - each to the other two
     - They are the flags.
   * - Handshake requests (three stages)
     - source to destination
     - A reset only lowers it, which ends the captures, and leaves the held copy unchanged.
   * - Handshake acknowledges (three stages, 1 in reset)
     - destination to source
     - The destination's flag clears the request. The source starts again only after it has seen
       the acknowledge low.
   * - Held copies (no reset)
     - source to destination
     - Only the start of a transfer changes them. The destination captures them only while the
       synchronized request is high.
   * - Soft reset terms
     - clk_apb to every domain
     - They assert a domain's reset at once, and its own synchronizer releases it.

The status counters (``MARKER_DROPS``, ``FIFO_OVERFLOWS``, ``RECORD_DROPS`` and ``RECORDS``) are
read by another domain only through the held copies, and the partitions contain no crossing.

Minimum reset lengths
---------------------

A soft reset must last until every partner domain has seen the flag and flushed its three-stage
request and pointer synchronizers behind it. The flag needs up to three partner edges to pass
(two stages and one for the sampling), and the flush needs three more while the flag is held.
Releasing the domain takes two edges of its clock before the flag can fall. The minimum pulse
is therefore 6 T_partner - 2 T_own for the slowest partner.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Reset
     - Partners
     - Minimum
     - Set to
   * - clk_dsp soft
     - clk_bf, clk_apb
     - 6 x 20.0 - 2 x 8.333 = 103 ns
     - 8 clk_apb cycles, 160 ns
   * - clk_bf soft
     - clk_dsp, clk_apb
     - 6 x 20.0 - 2 x 16.667 = 87 ns
     - 8 clk_apb cycles, 160 ns
   * - clk_apb soft
     - clk_dsp, clk_bf
     - 6 x 16.667 - 2 x 20.0 = 60 ns
     - 8 clk_apb cycles, 160 ns
   * - ``rst_n``
     - none (every domain at once)
     - 20 ns
     - chip reset, held by the chip

The RTL times every soft reset at 8 clk_apb cycles (160 ns), which covers each minimum, and the
testbench applies the soft resets at that length and ``rst_n`` at 20 ns. ``rst_n`` clears both
sides of every crossing at once and asynchronously, so it needs no clock edge. Its minimum
covers the reset pin's minimum pulse width (at most 4.1 ns at the slow corner) after the reset
tree, with margin. A write of 1 to a bit of ``RESET`` while that pulse runs starts the count
again, so the pulse ends 8 cycles after the last write.

Stops
=====

Power-manager stop
------------------

``pm_stop_req`` and ``pm_stop_ack`` form a four-phase handshake. The power manager raises the
request only while the acknowledge is low, holds it until the acknowledge rises, restarts
clk_dsp before it lowers the request, and raises it again only after the acknowledge has fallen.

``pm_stop_req`` is synchronized into clk_dsp (two stages). The processing branch's input is idle
while the gate FIFO reads empty on its read side, the dealer holds no entry and three running
edges have passed since the last stop (the FIFO's write pointer synchronizer stops with the
branch, so its empty flag is stale for three edges after a restart). While the request is seen
and the input is idle, the output stage shows no new beat. In the first such
cycle in which the port shows no beat, or its beat transfers, the freeze register is set, and
``spectrum_valid`` falls on the same edge. The processing branch of clk_dsp (dealer, gate FIFO
read side, partitions and lanes) takes that edge as its last, because ``vdp_clock_gate`` at its
root closes behind the freeze register, and ``pm_stop_ack`` rises on the next edge, the first
frozen one. While the input is busy, the port and the processing branch run as usual, so a
request can wait. When the request is seen low again, the freeze register falls and
``pm_stop_ack`` falls with it. The output queue, the stop handshake, the clk_dsp sides of the APB
crossings and the reset synchronizer stay on the free-running clk_dsp.

The processing branch thus runs at most one cycle with the port held, as it would for one cycle
of ``spectrum_ready`` low, and the time from then to the restart counts as stopped time. A power
manager that keeps clk_dsp running while it holds the request therefore loses no record either,
as long as the bounds below hold.

Gate FIFO cover and the longest stop
------------------------------------

The FIFO holds 16 entries. At the shortest gate (4 samples at 16.667 ns) a new entry arrives
every 66.7 ns, so an empty FIFO fills in 16 x 66.7 = 1,067 ns while its read side is frozen.
Three synchronizer delays shorten this:

* An entry written up to four clk_dsp cycles (33 ns) before the first frozen edge is not yet
  seen by the read side, because the write pointer passes three clk_dsp stages. The FIFO can
  therefore read empty while it holds that entry.
* The write pointer synchronizer is part of the frozen read side. After the restart it needs up
  to three running edges (25 ns) before the dealer sees the entries written during the stop.
* The dealer's first read then passes three clk_bf stages before the front end sees the free
  place, which takes up to four clk_bf cycles (67 ns).

The time from the first frozen edge to the first running edge may therefore be at most
1,067 - 33 - 25 - 67 = 942 ns. ``pm_stop_ack`` rises on the first frozen edge, and the first
running edge comes at most four cycles (33 ns) after ``pm_stop_req`` falls (two synchronizer
stages, the freeze register and the clock gate), provided clk_dsp runs by then.

The longest stop, measured from the rise of ``pm_stop_ack`` to the fall of ``pm_stop_req``, is
**0.9 us**. The exact limit is 942 - 33 = 909 ns. One entry more in the FIFO at the freeze would
take 66.7 ns from the cover, so the block freezes only while the FIFO reads empty. The dealer must
also hold no entry, because an entry that waits for its stage would delay the first read after
the restart.

An entry written during the stop can open a gap: the first entry of an emission after a short
one leaves up to 127 gates to fill. The gap does not shorten the cover, because the dealer hands
it to the stages in one step and reads on at its usual rate while they send the empty entries
(section Gate FIFO and dealer). Each stage holds two data entries, so the first entry that can
wait for its stage is the ninth after the gap. It is read 24 cycles into the drain, when the FIFO
holds five entries fewer than at the first read, and it waits at most 11 cycles, because its
stage sends at most 32 empty entries ahead of its first data entry. In those cycles fewer than
two entries arrive. This assumes, as the drain below does, that each partition accepts the empty
entries as they come.

The cover assumes gate markers at least 4 samples apart, the shortest gate that ``GATE_SHIFT``
allows. Markers closer together shorten the cover and lengthen the drain below in proportion.
With a marker on every sample (one entry every two clk_dsp cycles) the dealer cannot keep up even
without stops, and the FIFO then overflows as described in the interface.

Request to acknowledge
----------------------

A stop that reaches the bound above can leave the gate FIFO full. The dealer takes at most one
entry every three clk_dsp cycles, because it loads its head register, plans the entry and
delivers it before it loads the next. At 4-sample gates the front end adds one entry every eight
cycles, so a full FIFO drains at 1/3 - 1/8 = 5/24 entry per cycle and reads empty after
16 x 24/5 = 77 cycles. Two stops can therefore follow each other with any spacing, since the
handshake itself leaves the running time that the FIFO needs between them. The three edges after
a restart in which the input never counts as idle fall within that drain.

The drain assumes that the partition of each entry accepts it. Gates are dealt by depth, so all
16 entries can belong to one partition. Its corner turn accepts an entry every cycle while no
more than one entry waits in its input queue and no more than 31 gates wait to be read, which
holds while the frozen time per emission stays within the bound below.

The longest time from the rise of ``pm_stop_req`` to the rise of ``pm_stop_ack``, while
``spectrum_ready`` is high, is three edges for the request's synchronizer, 77 cycles until the
FIFO reads empty, and one edge each for the freeze register and the acknowledge, 82 cycles
(683 ns) in all. The power manager must allow **0.75 us**. Every cycle in which the shown beat
waits for ``spectrum_ready`` adds to it, and so does every gap that a short emission or an
overflow left out in the FIFO, up to 36 cycles each while the partitions accept. The dealer then
waits for a stage that still sends up to 32 empty entries of the gap and two data entries behind
them, and for the stage's acceptance to return. Each gap that the input starts before the
acknowledge adds its own time, so short emissions back to back delay the acknowledge without
bound. With the FIFO empty and the dealer holding no entry, the acknowledge rises at most five
clk_dsp edges after the request. From the fall of ``pm_stop_req`` to the fall of
``pm_stop_ack`` there are at most three edges.

Stop time per emission
----------------------

A partition keeps up with the stream when it has read every gate of one emission before the
first entry of the next emission reaches it. Let S be the frozen time in any interval of one
emission period T_E, each stop counted from the rise of ``pm_stop_ack`` to the first running edge after
``pm_stop_req`` falls. The 32 gates of a partition take 64 N cycles to read, so

    S <= T_E - (64 N + L) x 8.333 ns

L is the latency from an entry's write into the gate FIFO to the first read of its gate: three
stages of the write pointer synchronizer, the dealer's head register and stage, the partition's
input queue, and the wait for the sequencer after an idle period. L is budgeted at 128 cycles.
At 25 kHz PRF, T_E = 40 us = 4,800 cycles, and the bound is

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Points
     - Frozen time per emission period
     - Cycles
   * - 32
     - 21.8 us
     - 4,800 - 2,048 - 128 = 2,624
   * - 64
     - 4.8 us
     - 4,800 - 4,096 - 128 = 576

Every single stop must also keep the 0.9 us bound above. A partition that falls behind makes the
dealer wait, and the acknowledge then waits with it.

clk_bf stops
------------

clk_bf stops without notice at any edge. The entry of a gate is written on the edge that takes
its last sample, so nothing stays in the front end when the clock stops after a gate has closed.
A gate still open when the clock stops is written when its next marker arrives. The gate FIFO
is read by clk_dsp regardless of clk_bf.

Output rate and the spectrum_ready duty
=======================================

Each lane receives a gate every C = 2N cycles while its partition is busy (64 at 32 points),
and each gate gives a B-beat record, so the port must carry 4B beats every C cycles: 36 of 64
(56.3%) at 32 points and 68 of 128 (53.1%) at 64. Below that duty, sustained, records are
dropped whatever the pattern of ``spectrum_ready``.

That long-run duty is not sufficient, because each lane must empty a buffer half within a fixed
window. The worst case is four partitions in phase with back-to-back gates. Counting from the
cycle T in which ``result_first`` of gate n reaches the lanes:

#. The partition gives ``result_done`` d = 12 cycles after the gate's last code (the sums come
   with the last code, then ten divider cycles and two registers). The lane registers it at
   T + C + d and offers the record in the next cycle. It computes vz and vx in the three cycles
   that the first read needs to reach the header. The queue grants at the end of T + C + d + 1,
   and the lane takes the first read at the end of T + C + d + 3 at the earliest.
#. Gate n + 2 takes a buffer half one cycle after T + 2C. The half of gate n is free two cycles
   after the lane takes the record's last read, so the last read must be taken by the end of
   T + 2C - 1. That leaves C - d - 3 cycles (49 at 32 points, 113 at 64) for the 4B reads of
   the four lanes (36 and 68), enough at full ready.
#. A beat is read only while fewer than 8 beats are in flight or in the FIFO, and one more sits
   in the output register while the port streams (the skid entry fills only while
   ``spectrum_ready`` is low). The reads run at most F = 9 beats ahead of the port.
#. The first beat reaches the port in cycle T + C + d + 8 (the lane's address and beat
   registers, the queue's capture register, the FIFO and the output register), and a transfer in
   cycle c lets the lane take a new read at the end of c + 2. The transfers of gate n's records
   therefore fall in the C - d - 10 cycles from T + C + d + 8 to T + 2C - 3.
#. With back-to-back gates the previous records can still fill the output FIFO, the skid entry
   and the output register when the first lane of gate n is granted, because their last read
   may come as late as T + C - 1. The count therefore starts at the last cycle before which the
   output path was empty. If that was before the first beat of gate n - k, the port must
   transfer the 4B(k + 1) beats of gates n - k to n, less the F that may still be ahead of it,
   in the kC + C - d - 10 cycles up to T + 2C - 3.

No record is dropped while, for every k of 0 or more, ``spectrum_ready`` is high in at least
4B(k + 1) - 9 of every kC + C - d - 10 consecutive cycles. Such a span splits into k spans of C
cycles and one of C - d - 10 cycles, so the two minimums of the table are sufficient:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Points
     - ``spectrum_ready`` high, at least
     - Repeating pattern, high cycles per C
   * - 32
     - **27 of every 42** and **36 of every 64** consecutive cycles
     - 49 of 64
   * - 64
     - **59 of every 106** and **68 of every 128** consecutive cycles
     - 81 of 128

The second minimum is the long-run duty held over every span of C cycles. A pattern that repeats
every C cycles needs only the first minimum, since each of its spans holds k whole periods, and
the last column gives its high cycles. Cycles in which the processing branch is frozen are not
counted.

``make port-timing`` confirms the edge at every phase. At the top, with 4-sample gates back to
back and ``spectrum_ready`` held as low as both minimums allow, no record was dropped at either
length, while 59 high cycles in every 106 dropped up to 8 records. With the four lanes in exact
phase (lanes and output queue alone), a pattern that repeats every C - d - 10 cycles needs 28 of
42 at 32 points and 65 of 106 at 64. With 27 and 64 high cycles it dropped up to 9 and 2
records, because its spans of k = 1 (61 high of the 63 needed) and k = 2 (194 of 195) fall one
short. The lanes' unit bench holds the repeating pattern of the last column, where 49 of 64 (81
of 128) drop no record and 48 (80) drop records, each whole and counted. If d changes, the spans
become kC + C - d - 10 cycles and the counts stay. Each extra entry of the output FIFO would
raise F by one.

Timing budgets
==============

Targets at the slow corner (1.08 V, 125 C) with OCV, hold also at the fast corner. Setup
uncertainty is 3% of the period (0.25 ns on clk_dsp), hold uncertainty 50 ps. Every step times
the standard cells with the kit's Liberty, revision 0.1.4. Revision 0.1.3, which the layout
flow's platform still carries, has the same delay and constraint tables but a single pin
capacitance where 0.1.4 gives a range, whose upper end is about 10% higher; chip integration that
times with 0.1.3 reads slightly more setup slack and slightly less hold slack (run record Liberty
revisions).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget
   * - ``bf_*`` inputs
     - 7.5 ns input delay (45%), 0 min, against the clk_bf pin
   * - ``apb_*`` inputs and outputs
     - 8.0 ns each way (40%)
   * - ``spectrum_*`` outputs
     - 5.4 ns output delay
   * - ``spectrum_ready`` input
     - 5.4 ns input delay (65%)
   * - ``pm_stop_req``, ``pm_stop_ack``
     - asynchronous, set_max_delay 8.0 ns
   * - scan ports in ``shift``
     - 16.0 ns each way (40% of 40 ns)

Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

SRAM read
---------

The SRAM's clock-to-output at the slow corner is 6.42 to 6.60 ns for the loads of one register
beside its pins (6.73 ns at its largest tabulated load). Its read therefore leaves little of the
8.333 ns period:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - period
     - 8.333
   * - setup uncertainty
     - -0.250
   * - clock-to-output, 6.60 ns with 5% derate
     - -6.930
   * - setup of the bank register (scan flop)
     - -0.300
   * - wire from pin to register
     - -0.100
   * - left for clock skew between macro and register
     - 0.753

No logic may sit between the ``A_DOUT`` pins and the bank register, and the register is placed
within a few micrometres of the pins (channel N for bank 0, channel S for bank 3, the logic band
for banks 1 and 2). The SRAM's input setup is at most 0.97 ns at the slow corner, so the address
and data paths have several nanoseconds spare. The clock tree may therefore deliver the SRAM
clock pins early by up to 0.5 ns to give the read path more room.

spectrum_ready path
-------------------

The 5.4 ns input delay leaves 2.93 ns (35% of the period) for the path from the pin to the
output stage's enables:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - period less input delay
     - 2.933
   * - setup uncertainty
     - -0.250
   * - setup of the enable flop
     - -0.300
   * - deviation of the output stage's clock from the mean arrival
     - -0.350
   * - left for pin wire, buffer tree and enable mux
     - 2.033

``spectrum_ready`` loads only the enables of the output register (67 flops) and the skid flag,
so its tree has three levels at most. The output stage sits at the east edge beside the
``spectrum_`` pins. The outputs have the same 2.93 ns less uncertainty (2.68 ns) for
clock-to-output and the wire to the pin.

Floorplan
=========

The die is a 2:1 rectangle of 4,155.84 x 2,077.92 um (8.64 mm2), fixed at RTL freeze from
measured areas. The four partitions stand in one row along the south edge, all in R0, with plain
channels of 29.76 um between them. The top's logic is a strip of 380.70 um along the north edge.
From west to east the strip holds the front end and gate FIFO beside the ``bf_`` pins (west edge,
north end), the APB register file and the clock and reset logic beside the ``apb_`` pins and the
``clk_dsp`` pin (north edge), one lane above each partition, and the output queue beside the
``spectrum_`` pins (east edge, north end). The ``clk_dsp`` pin and the root of the clock and
reset trunks sit above the mean position of the four partition clock pins (x = 1,606.56 um). The
clk_bf root mux and synchronizer sit beside the ``bf_`` pins. The clk_dsp reset synchronizer sits
in the strip above the partition row. Every partition port is on the partition's north edge,
facing the strip, so no signal crosses a partition. The block uses Metal1 to TopMetal1, and
TopMetal2 belongs to the chip.

Partition
---------

The partition is 1,016.64 x 1,697.22 um. Its four SRAM strips (784.48 x 191.34 um each) are
centred, with 115.68 um of routing and power margin to the west and 116.48 um to the east. From
north to south:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Band
     - Height (um)
     - Contents
   * - port channel
     - 50.58
     - partition ports, reaching the logic band through the side margins
   * - strip 0 (R0)
     - 191.34
     - bank 0, pins facing south
   * - channel N
     - 50.58
     - bank 0 registers
   * - strip 1 (R0)
     - 191.34
     - bank 1, pins facing south into the logic band
   * - logic band
     - 780.12
     - sequencer, bank mux, SSB, window, transform, power, log, divider
   * - strip 2 (MX)
     - 191.34
     - bank 2, pins facing north into the logic band
   * - channel S
     - 50.58
     - bank 3 registers
   * - strip 3 (MX)
     - 191.34
     - bank 3, pins facing north

The port channel is at least 48 um and the bank channels at least 50 um, each rounded to whole
3.78 um rows. The partition's own wiring is kept out of the 0.72 um Metal2 strip behind its
north pins by routing blockages, so the view leaves that strip open for the top's wires. The ``clk_dsp`` pin sits on the north edge above the west margin, where the
partition's clock trunk runs down. Macros are R0 or MX only, never rotated, since their pins are
Metal2 on one long edge. Halos are 8 um on the pin edge, 4 um on the other long edge and 10 um at
the ends, so that channels N and S keep their rows. Channels N and S are fenced for the registers
of banks 0 and 3, and the side margins are held to 10% cell density, because port wires and the
clock trunk run through them. The SRAMs block Metal1 to Metal4 over their area.

The rows of both levels stop inside the outline. The kit's cells draw NWell and pSD up to 0.30 um
past their sides and NWell up to 0.39 um past their top, so the core stands in from the die by
that much, rounded inward to the 0.48 x 3.78 um site grid: one site from the west and east edges
and at least one row from the south and north edges (``flow/common/rows.mk``). The SRAM strip on
the south edge and the partitions at the top stand outside the core and are placed in the
database. The power grid counts its strap offsets from the die, so the straps and supply pins keep
their places.

Partition utilization is standard-cell area (clock, repair and hold buffers and diodes included)
over the row area left by the SRAMs and their halos. It must be 52% on the final layout, and the
utilization check fails above 52.0%.

Outline from the utilization
----------------------------

The outline follows from the placed cell areas of both levels. ``scripts/outline.py`` derives it
(``make outline``) and writes the generated make include ``flow/outline.mk``, which both levels'
flows read. The rules are:

* Final cell area is the placed area times (1 + g), with g the growth measured from placement to
  the final layout: 3.1% in the partition and 7.5% at the top.
* Each SRAM keeps out the whole sites and rows that it and its halos touch, and the north and
  south edge rows are dropped, as the floorplan leaves them.
* The channel c is the widest whole number of 0.48 um sites within 30 um, 29.76 um, so every
  partition stays on the site grid.
* The die is W = 4 W_p + 3 c wide and H = W / 2 high.
* The strip needs s = A_top / (0.60 W) + 4 um (60% final density, 4 um halo above the
  partitions). H_p is H - s rounded down to whole rows, and the strip takes the rest.
* W_p is the smallest multiple of 0.48 um for which W_p H_p - 4 K holds A_part / 0.52.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - A_part, partition cell area
     - 533,470 um2 placed, 549,778 um2 final
   * - A_top, top cell area (partitions excluded)
     - 870,417 um2 placed, 936,058 um2 final
   * - W_p x H_p
     - 1,016.64 x 1,697.22 um (449 rows)
   * - partition rows
     - 1,057,499 um2, final utilization 52.0% (52.24% measured on the final layout)
   * - strip height
     - 380.70 um, final density 59.8%
   * - die W x H
     - 4,155.84 x 2,077.92 um, 8.64 mm2

The areas come from the placed and routed layouts of both levels on the frozen RTL, on the
previous outline (partitions of 1,014.72 x 1,697.22 um). Built on the outline above, the
partition's final utilization measured 52.24%. The plan's 950 x 1,560 um partition does not hold
the measured area at 52%.

Power grid
==========

The partition uses Metal1 to Metal5. Its grid is Metal1 rails under the rows, Metal4 straps over
the standard cells and Metal5 straps over the whole partition. The Metal5 straps also join the
SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` to VDD, ``VSS!`` to VSS), and they are the
partition's supply pins. The top uses Metal1 to TopMetal1. Its TopMetal1 straps run over the
whole die and drop onto the partitions' Metal5 straps, and the strip repeats the partition's
Metal1, Metal4 and Metal5 grid under them.

The drops of the two levels add, so the requirement of 3% per rail is shared out:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Static IR drop
     - Measured from
   * - partition
     - 2% (24 mV at 1.2 V)
     - its Metal5 supply pins to every cell and SRAM pin
   * - top
     - 1% (12 mV at 1.2 V)
     - the TopMetal1 straps to the top's cells and to the partitions' Metal5 pins

Clock trees
===========

clk_dsp has one tree over both levels. The die pin feeds the root mux (``vdp_clock_mux``) in the
strip above the trunk root (section Floorplan). Behind it, the free-running branch feeds the output
queue, the stop handshake, the APB crossings' clk_dsp side and the reset synchronizer, and the
processing clock gate feeds the dealer, the gate FIFO read side, the lanes and the four
partitions' ``clk_dsp`` pins. The top's trunk runs along the strip to each partition's clock pin.
Inside the partition a trunk runs down the west margin to the logic band and the bank channels.

In ``shift``, scan_clk enters at its own pin beside clk_dsp's and takes every root mux, so it
reaches every register of both levels through the functional trees. The pin drives the clk_dsp
mux itself, as clk_dsp's pin does, and two ``sg13g2_buf_8`` branch buffers beside it. One carries
the long wire to the clk_bf mux beside the ``bf_`` pins in the strip's north-west corner, the other
the short wire to the clk_apb mux beside the root. A chain of ``sg13g2_buf_2`` in front of each of
these two muxes delays scan_clk in shift alone, so that the clk_bf and clk_apb registers arrive
with the clk_dsp registers they exchange data with. The clk_apb chain aims at the mean of its
clk_dsp partners and may end up to 50 ps short. The clk_bf chain aims 0.1 ns past its partners and
is rounded up to the next buffer (at most 0.13 ns at the slow corner), because its partners stand
near the trunk root and arrive before the rest of the top, and because the gate FIFO's clk_dsp
synchronizers, the first to miss hold on the write pointer's way from clk_bf to clk_dsp, arrive up
to 0.1 ns after their partners' mean. Hold on the crossings in shift is then kept by the top's hold
ECO, which times both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Skew
     - Insertion delay
   * - clk_dsp, every flop of both levels
     - 0.7 ns
     - 3.0 ns at top flops, 5.0 ns at partition flops
   * - clk_bf
     - 0.5 ns
     - 2.7 ns
   * - clk_apb
     - 0.5 ns
     - 2.7 ns
   * - scan_clk in ``shift``, every flop of both levels
     - 0.5 ns
     - 2.7 ns

Insertion is measured at the slow corner on the sign-off's extraction, as the latest late arrival
at any register of the level, with the 5% late derate. Skew is measured over both levels on each
register's arrival midway between early and late, as the port budgets count it. SRAM clock pins
may be early (section SRAM read) and count in neither. Every insertion is kept at least 50 ps under
its limit, since a chip team's own extraction may read a few tens of picoseconds more. The
project's clock-tree check reads both levels flat, in ``func`` for the functional clocks and in
``shift`` for scan_clk, and gives these figures. The sign-off's own ``clock_latency_ns`` is the
largest mean arrival over every clock and mode.

Insertion budget
----------------

The insertion follows from the number of cells between the pin and a register, since at the slow
corner each stage of the trunk or tree takes 0.12 to 0.28 ns whatever its size, and wires add
little beside them. The stages come from the floorplan:

* The clock pins stand on the die's north edge above the trunk root, and the root mux and the
  processing gate stand at the root, 360 um below them across the strip. Pin wire, mux and gate
  take about 0.55 ns.
* The partitions' clock pins lie 1,046 um apart, so the outer pins are 1,570 um from the root. The
  top's trunk is two ``sg13g2_buf_16`` side by side at the root, one for each half, and two at each
  of two branch points between partitions 0 and 1 and between 2 and 3, on one input. Each branch
  buffer drives one pin's 523 um wire itself, since each partition's trunk starts with a buffer at
  its pin; one buffer on both eastern wires left the eastern partitions 0.11 ns late once the
  router had detoured one wire (runs/031).
  The two stages take about 0.6 ns. From the root mux to the branch buffers' outputs that is
  0.79 ns, 21 ps less than with one root buffer.
* The partition's pin stands at its north-west corner. Its trunk is two ``sg13g2_buf_16``, the
  first at the pin and the second 850 um below it, halfway down the partition's 1,697 um, where
  the tree starts. With the wires to the pins they take about 0.35 ns.
* The tree drives 3,882 registers and four SRAMs in leaves of at most 8 pins, the Liberty fanout
  limit, so about 490 leaves need at least three levels above them, and the clock gates of the
  transform add one more on their branches. The tree builder makes 7 to 8 levels of buffers and
  inverters in about 1.1 ns. A skew bound of 0.1 ns instead of 0.2 ns took its latest register
  about 50 ps earlier but cost the partition 0.48 ns of setup on its ``sample_valid`` input.

These stages add up to about 2.6 ns on the latest late path to a partition register, which leaves
the 50 ps under 2.7 ns for scan_clk. The trunks are built by script before the tree with 0.2 ns of
skew, and the tree builder balances the top's registers against the partitions' latest
registers. Each of the top's two clk_dsp branches (free-running and processing) is then scheduled
to a mean late arrival of 2.30 ns on its own, as the layout tool estimates it after the tree, so
that the free-running port registers stay with the rest. The schedule takes buffers out of the
stem that every register of the branch passes, below its fork from the partitions' trunk, and
upsizes the weakest one when none is left to take out. Whole buffers come out, so the branches
end at or below 2.30 ns. Routed and extracted, the top's latest register lies about 0.2 ns after
the mean, so scan_clk stays under 2.65 ns at the top too. A schedule of 2.40 ns took fewer buffers
out and left the top's latest scan_clk register 28 ps under the limit, and one of 2.30 ns with the
clk_bf chain matched to its partners alone put the clk_bf registers 0.50 ns before the partitions'
latest. The port budgets of each level count from the mean arrival at that level's own registers
(section Timing budgets), so the schedule moves the top's budgets with its registers.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment (slow corner, late arrival)
     - Routed
   * - scan_clk pin through root mux and processing gate
     - 0.56 ns
   * - on through the top's trunk root and branch buffers
     - 1.16 to 1.17 ns
   * - on through the partition's trunk, where its tree starts
     - 1.53 to 1.54 ns
   * - scan_clk at partition flops, latest
     - 2.64 ns
   * - scan_clk at top flops, latest
     - 2.50 ns
   * - scan_clk skew over both levels, mid arrivals
     - 0.45 ns
   * - scan_clk at clk_bf and clk_apb flops, latest
     - 2.23 ns and 2.39 ns
   * - clk_dsp at partition flops and top flops, latest
     - 2.61 ns and 2.46 ns

The figures come from the flat clock-tree check of the release run of 1.3 (runs/023), on the
sign-off's extraction. The reset trees are built before the clock trees and do not depend on
them (section Reset distribution); their recovery and removal margins against the new trees are
in the same record.

Clock gating
============

Registers that hold a value for many cycles take their clock through a ``vdp_clock_gate``, which
is opened only in the cycles in which they load. The plan starts from the register activity of the
workload run (``test=workload``) on the 1.3 RTL. ``make register-activity`` elaborates the RTL,
groups the flops by clock net and load condition, counts in that run how often each group's load
condition is false and how often no bit of it changes, and writes the tables of runs/024. A group
is the set of flops that share one clock net and one load condition. Flops loaded in every cycle
are listed one register at a time.

At the 1.3 sign-off the partition took 39.1 mW in the workload at the typical corner, 20.4 mW of it
in its 3,882 registers and 8.8 mW in its clock tree. A register's clock pin takes about 4.9 uW
whether it loads or not, so a register that is gated off saves most of that, and the leaf of the
clock tree that drives it saves its share too.

Gates
-----

Every group of 16 or more flops that takes no new value in at least a quarter of the workload's
clk_dsp cycles has a gate below, or a reason in the next table. The closed share is the share of
cycles in which the 1.3 registers behind the gate took no new value, weighted by flops. It bounds
the share in which the gate can be closed. The estimate is that share of the registers' 1.3
internal power and of a leaf share of the clock tree (half the level's clock-tree power divided by
its registers: 1.13 uW in the partition, 0.51 uW at the top). ``scripts/gating_estimate.py``
computes it from the 1.3 sign-off's per-instance power.

.. list-table:: Partition gates (clk_dsp)
   :header-rows: 1
   :widths: 30 8 36 10 10

   * - Gate
     - Flops
     - Enable
     - Closed
     - Estimate
   * - ``u_read_sequencer.u_history_gate``
     - 224
     - a committed entry or a flush
     - 98.6%
     - 1.19 mW
   * - ``u_read_sequencer.u_start_gate``
     - 100 (68 in 1.3, which the estimate counts)
     - a gate start
     - 98.6%
     - 0.38 mW
   * - ``u_corner_turn.g_entry[0..1].u_entry_gate``
     - 2 x 76
     - an accepted sample into that queue entry, outside a flush
     - 98.6%
     - 0.78 mW
   * - ``u_corner_turn.u_write_data_gate``
     - 64
     - the cycle after the queue head can have changed
     - 97.1%
     - 0.33 mW
   * - ``u_corner_turn.u_bank0..3.u_capture_gate``
     - 4 x 64
     - the cycle after the bank's macro was read
     - 87.7%
     - 1.24 mW
   * - ``u_centroid_divider.u_divide_gate``
     - 133
     - a start or a division step
     - 80.4%
     - 0.65 mW
   * - ``u_gate_tags.u_tags_gate``
     - 80
     - a tag push
     - 98.6%
     - 0.44 mW
   * - ``u_result_gate``
     - 53
     - a centroid
     - 98.7%
     - 0.29 mW
   * - Total, 12 gates
     - 1,062
     -
     -
     - 5.29 mW

The six gates of the transform's feedback lines stay as they are. The partition is then expected at
39.1 - 5.3 = 33.8 mW.

.. list-table:: Top gates (clk_dsp)
   :header-rows: 1
   :widths: 30 8 36 10 10

   * - Gate
     - Flops
     - Enable
     - Closed
     - Estimate
   * - ``u_dealer.u_head_gate``
     - 72
     - a gate FIFO read
     - 94.2%
     - 0.32 mW
   * - ``u_dealer_stage0..3.u_data_gate``
     - 4 x 64
     - a data entry into the stage's first data place
     - 94.2%
     - 1.17 mW
   * - ``u_lane0..3.g_half[0..1].u_fields_gate``
     - 8 x 96
     - that half's settings at a gate start, its header at the centroids, its velocities
     - 99.6%
     - 3.94 mW
   * - ``u_lane0..3.u_centroid_gate``
     - 4 x 18
     - the centroids
     - 98.6%
     - 0.34 mW
   * - ``u_lane0..3.u_multiplier_gate``
     - 4 x 49
     - the centroids and the two velocity steps after them
     - 98.1%
     - 1.01 mW
   * - ``u_lane0..3.u_address_gate``
     - 4 x 42
     - a beat read by the output queue
     - 90.8%
     - 0.85 mW
   * - ``u_lane0..3.u_beat_gate``
     - 4 x 64
     - a valid beat in the address stage
     - 84.5%
     - 1.13 mW
   * - ``u_record_counters.u_records_gate`` and ``u_drops_gate``
     - 2 x 16
     - a record sent, a record dropped
     - 94.2%, 100%
     - 0.16 mW
   * - ``u_output_queue.u_capture_gate``
     - 66
     - a beat from a lane
     - 47.5%
     - 0.19 mW
   * - ``u_apb_registers.u_dsp_settings`` capture (clk_dsp) and held copy (clk_apb)
     - 49, 49
     - the transfer's capture, its start
     - 100%, 100%
     - 0.41 mW
   * - ``u_apb_registers.u_dsp_status`` held copy (clk_dsp) and capture (clk_apb)
     - 32, 32
     - the transfer's start, its capture
     - 97.0%, 92.9%
     - 0.24 mW
   * - ``u_apb_registers.u_bf_status`` held copy (clk_bf) and capture (clk_apb)
     - 32, 32
     - the transfer's start, its capture
     - 100%, 100%
     - 0.18 mW
   * - Total, 38 gates
     - 2,116
     -
     -
     - 9.94 mW

The top's own cells took 35.4 mW at the 1.3 sign-off (191.7 mW for the top less four partitions at
39.1 mW). They are then expected at 35.4 - 9.9 = 25.5 mW, and the top with its four partitions at
4 x 33.8 + 25.5 = 160.7 mW. The targets are 35.0 mW and 175.0 mW. The release run of 1.4 measured
31.5 mW per partition and 150.0 mW for the top with its partitions (runs/026). Each estimate is an upper
bound, since a gate also opens in some cycles in which its registers take the value they hold, and
it leaves out the gates' and the feed buffers' own power.

Gates from earlier releases stay as they are: the transform's six feedback-line gates in each
partition, the gate FIFO's 16 entry gates (clk_bf, 99.3% closed), the output queue's eight entry
gates (93.5% closed), the lanes' 512 storage gates and the processing gate.

Each dealer stage also holds a second data entry of 64 flops behind its own gate
(``u_dealer_stage0..3.u_skid_gate``). It opens only for a data entry that reaches a stage whose
first data place is taken, behind the empty entries of a gap or while the partition holds an
entry back.

.. list-table:: Groups left without a gate
   :header-rows: 1
   :widths: 34 8 10 48

   * - Group
     - Flops
     - No new value
     - Reason
   * - Partition pipeline registers behind the window, the transform, the power and the log
       (``u_ssb_window``, ``u_twiddle``, ``u_power_log``, 23 registers of 16 to 28 flops)
     - 482
     - 25.0 to 95.4%
     - Each is a pipeline stage that carries a sample in 92.2% of the cycles (the valid tags of the
       power stage are false in 7.8%). Their unchanged values are repeated data: slots outside a
       gate's history read as zero, and the upper parts of small products stay zero. A gate would
       have to compare the data a cycle ahead, at the cost of the logic it saves.
   * - ``u_corner_turn.entry_data``
     - 64
     - 47.2%
     - Loads in every cycle of a gate's two passes, a zero for a slot outside the history. The zeros
       are samples that the transform needs.
   * - ``u_output_queue`` output stage and skid word (``spectrum_data``, ``skid_word``)
     - 133
     - 50.0%
     - Their load conditions are true in every cycle (0.0% false). Their enables are the only
       loads of ``spectrum_ready``, which keeps 35% of the period (section spectrum_ready path).
       A gate's enable would lose the insertion below the gate as well. They took 0.72 mW at the
       1.3 sign-off.
   * - clk_apb registers ``kx``, ``kz`` and ``apb_prdata``
     - 65
     - 99.9 to 100%
     - 0.14 mW in all at the 1.3 sign-off, at 50 MHz, so at most 0.14 mW to save, spread over
       three groups with separate write decodes.
   * - clk_bf registers ``u_bf_frontend.sum``, ``fifo_overflows`` and ``marker_drops``
     - 120
     - 53.9 to 100%
     - 0.36 mW in all at the 1.3 sign-off, at 60 MHz. The sum loads in 46% of the cycles, so a
       gate saves at most 0.15 mW there, and the counters 0.08 mW.

Clock tree
----------

A gate stands in the tree where a stage stood, so that its registers arrive with the rest. The
layout places each gate by its group, like any cell. In the partition, before the tree is built,
the clock trunk script moves every gate's clock pin from the trunk's end to a feed buffer (``sg13g2_buf_16``)
beside the last trunk buffer, driven from the net in front of that buffer, at most five gates to
a feed buffer, grouped by height: the 18 gates (12 new, six of the transform) take four feed
buffers of five, five, five and three. A gate's clock thus arrives where the tree's first level arrives,
and its subtree, which the tree builder builds from the gate, takes the place of the tree's lower
levels. The tree builder balances the gated subtrees against the rest of the tree. The trunk's
nets and the feed nets are kept as built. At the top every gate stays on the net of its own branch,
the free-running one behind the root mux or the processing one behind the processing gate, and the
tree builder places and balances it there under the top's schedule, as it did the storage gates of
earlier releases.

Hung from the tree's leaves instead, as the tree builder places them by default, the gates of the
partition arrived at 0.9 to 1.2 ns and their registers at 1.6 to 1.8 ns (estimated after the
tree, slow corner), and the tree builder delayed the rest of the tree to match, 0.23 ns past 1.3.

The project's clock-tree check measures insertion through the gates, as it measures every
register's clock pin. With three feed buffers of six gates each (trial g22 in runs/025), routed and
extracted, scan_clk reached 2.697 ns at partition flops with 0.477 ns of skew, inside the limits
but not 50 ps under them: the latest registers were those of gated groups that spread over the
partition (the result registers, a bank's capture registers, the start group, the divider), 0.8 to
0.9 ns below their gates. With four feed buffers of at most five gates, which is the committed
setting, the release run of 1.4 (runs/026) gives clk_dsp 2.583 ns at partition flops and 2.497 ns
at top flops with 0.336 ns of skew, and scan_clk 2.605 ns and 2.519 ns with 0.374 ns of skew
(trial g25: 2.539, 2.421 and 0.301 ns; 2.590, 2.471 and 0.334 ns). These figures include
the load that the feed buffers add to the net in front of the last trunk buffer. Every clock keeps 50 ps under its limits: clk_dsp 5.0 ns at partition flops,
3.0 ns at top flops and 0.7 ns of skew; clk_bf and clk_apb 2.7 ns and 0.5 ns; scan_clk in
``shift`` 2.7 ns and 0.5 ns.

Enable budget
-------------

A gate's latch closes at the rising edge at its clock pin, which comes earlier than the edge at
its registers by the insertion below the gate. The enable is launched by a register of the same
tree, which can arrive as late as the latest register of the level. The enable path therefore has
the period, less the latest launching arrival past the gate's own clock arrival, less the setup
uncertainty and the gate's setup time:

   budget = 8.333 ns - (latest register - gate clock pin) - 0.25 ns - setup

In the partition the gates' clock pins arrive at 0.53 ns at the earliest and the latest register at
1.58 ns (trial g17, estimated after the tree, slow corner), a difference of 1.05 ns, which the
5% late derate takes to 1.10 ns. The gate's setup at the slow corner is 0.09 to 0.37 ns for enable
slews up to 1.26 ns, so the deepest gate's enable has at least 8.333 - 1.10 - 0.25 - 0.37 = 6.6 ns.
At the top the gates sit lower in the tree, and up to 1.4 ns before the latest register, which
leaves 6.3 ns. Every enable comes from registers of the gate's own domain through a few gates of
decode, except that the partition's queue-entry and history enables also decode the inputs
``sample_valid`` and ``sample_flush``, which keep their port budget of 40% of the period outside.
In the release run of 1.4 the flat check measured the worst gating setup at +2.123 ns in the
partitions and +1.391 ns at the top, and the worst gating hold at +0.325 ns and +0.329 ns at the
fast corner. The reset terms of the enables (section Scan, resets and stops below) bring the
partition's ``rst_n`` to its gates; with its port budget of half the period outside, the
partition's own sign-off reads that path at +0.523 ns, its worst gating setup. The sign-off's timing
and the project's flat check time the enable's setup at the slow corner and its hold at the fast
corner at every gate, and these gating checks count against the 0.1 ns setup floor like any other
path.

Scan, resets and stops
----------------------

Every gate has its test enable on ``scan_en`` through ``vdp_clock_gate``, so in ``shift`` every
gate passes the clock. The ``shift`` constraints hold ``scan_en`` at 1 by case analysis and state
this.

A gated register with a reset has an asynchronous reset, so it reaches its reset state while its
gate is closed. The lanes' field, centroid, multiplier, address and beat registers have no reset,
as in 1.3; they are written before they are read.

Every gate of this release in front of registers with an asynchronous reset also opens while that
reset is asserted (its enable ends in ``|| !rst_n``, or the handshake's source or destination
reset): 12 gates in each partition, and at the top the dealer's head gate, the data and skid
gates of the four dealer stages, the two record counters' gates and the three destination gates
of the handshakes. In silicon the asynchronous reset alone clears those registers. A simulation
that starts from arbitrary register values, as the sign-off's gate-level runs do, sees no falling
edge where a reset synchronizer's output starts low, so a register behind a closed gate kept its
start value through the whole reset: in the first build of these gates, the gate-level workload
run from start state 2 read ``0x0000cc44`` from ``RECORDS`` after the chip reset. With the gates
open in reset, every simulation clocks the reset value in at the first edge of the reset, and
outside reset each enable is its load condition alone. The gate FIFO's row gates and the
handshakes' three held-copy gates open only to load, because their registers have no reset
(section Crossings) and are written before they are read. Every enable is a function of registers
that the same reset clears, so it is valid in the first cycle after each reset ends. A clk_dsp stop
freezes every register at the root mux and the processing gate, and the enables with them, so an
enable is valid again in the first cycle after each restart.

Assertions
----------

Each gated group carries an assertion, read by simulation only (synthesis leaves assertions out),
that the group never takes a new value in a cycle in which its gate is closed. It has one of two
forms. Where the group loads on a condition of its own RTL, the assertion states that the
condition opens the gate (``load |-> enable``). Where the group loaded in every cycle in 1.3 (the
bank capture registers and the write data), it states that every change of the value the group
takes is followed by an open gate (``read |=> enable``). Each form is shown failing once on a
narrowed enable in runs/025.


Signal integrity
================

The clock and reset nets are the block's long, quiet and timing-critical nets: one clk_dsp reset
reaches about 16,200 reset pins on both levels within one cycle, and the clock trees of both
levels reach every register. Crosstalk on them is bounded as described here and measured on the
sign-off's layouts by ``make check-crosstalk``, which is part of ``make checks``. Data nets get
the same bound as figures.

Net classes
-----------

Every class is found by a query on the layout database (``flow/common/net_classes.tcl``), never
from a list of names, so it follows the netlist through every build.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Nets
   * - clock trunk
     - Nets of the clock network above the leaf level. The network is traced forward from every
       input port through buffers, inverters, delay cells, the muxes' data inputs and the clock
       gates' clock inputs, and a port belongs to it when the trace reaches a register or SRAM
       clock pin or a partition's clock pin. A trunk net drives at least one cell that passes the
       clock on, or a partition's clock pin. The class takes in the scripted trunks, the tree
       builder's upper levels and the short nets behind each clock gate.
   * - clock leaf
     - Nets of the same network that drive only register and SRAM clock pins.
   * - reset trunk
     - Nets on the way to the reset pins, above the leaf level. The trace runs back from every
       asynchronous reset or set pin, and at the top from each partition's ``rst_n`` pin, through
       any combinational cell to a register output or a port. It takes in ``rst_n``, the soft
       reset bits, the raw reset logic, each synchronizer's output and the trunk and tap nets of
       the reset trees, and ``test_mode`` through the select of the reset bypass muxes.
   * - reset leaf
     - Reset nets that drive only reset pins.

A select or enable input ends the clock trace, so ``scan_en`` and the clock gates' enables are
data nets. On the layouts of 1.4 the query finds 2,195 clock nets at the top and 710 in the
partition, exactly the nets that the tree builder marks as clock nets.

Routing rules
-------------

The clock and reset trunks are routed on the non-default rule ``CLOCK_RESET_TRUNK``: twice the
minimum width (0.4 um) and 0.7 um from their neighbours on Metal2 to Metal5, and the default rule
on TopMetal1. The rule is created and assigned by class before global routing
(``flow/common/trunk_rules.tcl``), in place of the rule that the tree builder gives its own upper
nets. On the 0.48 um and 0.42 um track grids a default neighbour then stands three tracks from a
trunk's centre rather than one, 1.14 um or 0.96 um away rather than 0.28 um or 0.22 um, so the
trunk's side coupling falls, and the width halves its wire resistance. At the top, the feeds from
the clk_dsp trunk's root buffers to the partitions' pins take ``CLOCK_FEED``, 0.4 um wide and
0.42 um apart: at 0.7 um the router took the eastern feed 0.85 mm out of its way and the eastern
partitions' registers 0.13 ns later than the western (runs/031). Leaf nets keep the default rule,
except the top's reset leaves whose pins span more than 150 um, which the top's ECO routes again
0.42 um from their neighbours at minimum width (``CLOCK_LEAF``). Spaced clock leaves were tried at
both levels in release 1.7: they crowded the top's detailed routing and made the partition's
registers later (runs/030, runs/031), so no clock leaf takes a rule.

A trunk wire keeps default wires off the two tracks on either side of its own, so it takes five
tracks where a default wire takes one. The rule's cost across the two crowded cuts, on the layouts
of the release run of 1.7 (``scripts/trunk_tracks.py --spacing 0.7``, which counts the top's feeds
at 0.7 um too), is:

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 14 16

   * - Cut
     - Layer
     - Trunk wires
     - Tracks taken
     - Tracks in the cut
   * - partition west margin at y = 1,300 um, x = 0 to 105.6 um, beside bank 1
     - Metal2
     - 1
     - 5
     - 220
   * - same
     - Metal4
     - 7
     - 34
     - 220
   * - top strip at x = 2,078 um, y = 1,707 to 2,078 um, the trunk root
     - Metal3
     - 7
     - 35
     - 883
   * - same
     - Metal5
     - 16
     - 79
     - 883

In the release run of 1.7 scan_clk reaches the partition's latest register at 2.679 ns on the
sign-off's slow extraction (1.6: 2.721 ns, 1.4: 2.605 ns), under its 2.7 ns limit but not by the
50 ps to keep (section Clock trees, runs/031).

Delay bound
-----------

Crosstalk is bounded, not simulated. The final database of each level is extracted with
coupling capacitance from the flow platform's extraction rules, which hold one set of RC values,
and is timed at the sign-off's slow and fast corners. Each coupling capacitance ``Cc`` of a
bounded net is counted as a capacitance to ground of ``k * Cc``, with a late factor for late
arrivals and an early one for early arrivals. The timer reads the late extraction for every
late path and the early one for every early path, so a setup or recovery check sees slower
data and launch clocks against a faster capture clock, and a hold or removal check the reverse.

The factors follow from the victim's own edge. While a victim switches over its full-swing edge
time ``tv``, an aggressor whose full-swing edge takes ``ta`` moves by at most ``V * tv / ta``,
and the coupling capacitance carries that charge on top of the victim's own. The same
aggressor's movement just before the edge leaves the held victim displaced by at most as much
again, because the victim's holding time constant is shorter than its edge. An aggressor
switching the other way thus adds up to ``2 * tv / ta`` of the victim's own coupling charge,
and one switching the same way takes as much away:

``k = 1 + min(2, 2 * tv / ta)`` late, ``k = 1 - min(2, 2 * tv / ta)`` early.

The limit of 2 gives the worst case of the literature, factors of 3 and -1, for an aggressor as
fast as the victim or faster. ``tv`` is the victim's slowest pin slew and ``ta`` the aggressor's
fastest, both at the corner being timed and taken to full swing, so a long net's far end sets its
own factor. A coupling between two bounded nets is counted with each net's own factor on its own
side, and a net that never switches is a quiet aggressor at factor 1. An early factor below zero
lowers the node's capacitance to ground, and a node whose capacitance would fall below zero is
held at zero; ``make check-crosstalk`` reports the coupling that this leaves uncounted and how much
coupling of each class takes the limit.

The bound leaves out:

* timing windows, which could only make it smaller, since every aggressor is taken to switch
  against every victim edge;
* the change in the aggressors' own delay that the victims cause, which the same bound on every
  net gives as figures;
* RC corners, since the platform's rules hold one set of values;
* coupling between the levels, between the top's wires over a partition and the partition's own,
  which neither level's extraction sees;
* inductance, which on these wire lengths (below 2 mm) and edges (above 20 ps) is small against
  resistance;
* coupling outside the block, on the wires that bring the clocks and the reset to its pins; the
  integration notes say what the chip must keep there (section What the block needs from the
  chip).

A hold or removal check compares one clock edge with itself, so the crosstalk on the clock path
that launch and capture share cancels, and the timer's common path pessimism removal takes it
out as usual. A setup or recovery check compares two edges, whose neighbours can switch
differently, so that credit is not taken: the check subtracts from each slack the largest
crosstalk spread of the capture clock at any register clock pin, the difference between the
bound's late-minus-early arrival and the nominal one. This is pessimistic, since a pair of
registers shares less than the whole path to either.

Under the bound, insertion is the latest late arrival with the late factor and the 5% derate,
against the limits of section Clock trees (the 50 ps kept under them applies to the nominal
figures). Skew takes each register's arrival midway between early and late, as section Clock
trees does, moved later by its own late crosstalk increment for the latest register and earlier
by its early increment for the earliest, without taking out the part that the two share.

Glitch bound
------------

A quiet clock or reset net gets a peak glitch bound by charge sharing, with no holding driver:
``V * Cc / (Cc + Cg)``, where ``Cc`` is the net's whole coupling capacitance and ``Cg`` its
capacitance to ground and its receivers' pin capacitance. The bound holds for a rising glitch on
a low net and a falling one on a high net alike; the dangerous one is a falling glitch on a
``RESET_B`` net, which would assert a reset. It is compared with 20% of the supply. That is a
chosen screen, well inside the receivers' switching region: it is the lower slew threshold of
the kit's standard-cell Liberty, which gives no noise immunity data. A net above it gets a closer
estimate with its holding driver. Each aggressor ``i`` is a ramp of full-swing edge ``t_i`` at the
fast corner, and the victim a single pole of time constant
``tau = (R_drive + R_wire) * (Cc + Cg)``, from the driver's drive resistance in the Liberty and the
net's whole wire resistance, which bounds the resistance to any of its nodes. Each aggressor then
raises the victim by at most ``V * Cc_i / (Cc + Cg) * (tau / t_i) * (1 - exp(-t_i / tau))``, and
the sum over all aggressors switching together bounds the glitch. The smaller of the two bounds
counts, and a net still above the threshold is fixed.

Targets
-------

Every target holds flat over both levels and at each level, at the sign-off's slow and fast
corners, on the kit's Liberty 0.1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - recovery and removal, bound on clock and reset nets
     - 0 ns or more at every reset pin class, beside the nominal 1.0 ns and 0.2 ns
   * - clock skew and insertion under the bound
     - the limits of section Clock trees
   * - setup and hold, bound on clock nets
     - 0 ns or more on every path, in ``func`` and ``shift``
   * - glitch on every clock and reset net
     - under 20% of the supply
   * - setup and hold, bound on every net
     - figures; a negative one is listed with the nets that decide it

Measurement
-----------

``make check-crosstalk`` extracts each level's final database with coupling capacitance, finds the
classes, writes the late and early extractions, times each level alone and both levels flat in
``func`` and ``shift``, and reports the targets above with the worst nets of each class and their
aggressors. It fails when an extraction holds no coupling capacitance, a class has no nets, a
line of an extraction or report cannot be read, or a target is missed.

Test
====

The design is full scan. After the floorplan every flop is replaced by ``sg13g2_sdfrbpq_1``, or by
``sg13g2_sdfrbp_1`` where its inverted output is used, and the chains are stitched by location
after global placement. A chain never crosses a clock domain or a level and never ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - Chains
     - Ports
     - Domain
     - Flops per chain
   * - 4 per partition, 16 in all
     - ``scan_in[15:0]``, ``scan_out[15:0]`` (chain 4p + c)
     - partition clk_dsp
     - 979, 980, 980, 980
   * - 4
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - top clk_dsp
     - 1,902, 1,903, 1,902, 1,903
   * - 1
     - ``scan_in[20]``, ``scan_out[20]``
     - top clk_bf
     - 1,576
   * - 1
     - ``scan_in[21]``, ``scan_out[21]``
     - top clk_apb
     - 243

The partitions' scan ports are declared in their RTL and wired straight to the top's ports. The
top's scan outputs are tied low in RTL and connected by the stitching step. Scan outputs are
ANDed with ``test_mode``, so they are constant in ``func``. Clock gates are ``sg13g2_slgcp_1``
behind ``vdp_clock_gate``, with their test enable on ``scan_en``. Synchronizers, clock muxes,
clock gates and SRAMs are used only through their wrappers. The front end's 67 falling-edge
capture registers lead the clk_bf chain: a falling-edge flop behind a rising-edge one would take
the bit that its neighbour took half a cycle before. They take ``scan_in[20]`` on the falling edge
of the cycle in which it is applied, so the chain still shifts one bit a cycle. The chain
lengths are those of the stitched netlists of the release run of 1.7 (3,919 flops per partition,
9,429 at the top), and the longest chain shifts in 1,903 scan_clk cycles (76.1 us).

Because each soft reset term is masked by ``test_mode``, shifting random values through the soft
reset bits resets nothing in ``shift``. The scan shift simulation checks this by running every
chain with random contents in those bits.

Verification
============

The bit-exact reference model generates the stimulus and the expected records. The
self-checking top-level testbench, written from this document, checks every record against the
model: none may be lost, repeated or wrong, and every drop must be whole and counted. Its runs
are the workload (``FIGURE refresh_cycles N``), backpressure within the duty of section Output
rate and the spectrum_ready duty and an overload beyond it, each reset alone in mid-traffic at
its length in section Minimum reset lengths with an access in the first cycle after it ends, all
resets together from a random start, malformed markers, settings changed while streaming and
written inside a soft reset pulse, settings written while gates are in flight, the stop-restart
run and the stop-edges run. The stop-restart run stops clk_bf and clk_dsp 60 times each at
uniformly random points within 40,000 cycles, with no spacing rule, stops up to the bounds of
section Stops and one clk_bf stop right after an emission's last sample. The stop-edges run
makes clk_dsp stops of exactly 0.9 us back to back up to the per-emission bound, one stop past
the exact limit (a counted FIFO overflow), and runs ``spectrum_ready`` at exactly the duty of
section Output rate and the spectrum_ready duty and one cycle below it. A FIFO overflow from a
12 us stop (``test=overflow``) stays in the testbench outside the sign-off's twelve runs. The
results of the runs are in the Nushagak-VDP design review.
