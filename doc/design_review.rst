===========================
Nushagak-VDP design review
===========================

The plan was reviewed before any design work, by working concrete cases through it and
recomputing its budgets. Only faults that could be shown with a failing case were kept. A second
review of the changed plan added six cases, S1 to S6. Every review finding has been fixed in the
plan and in the Nushagak-VDP specification. A third table holds a fault that the testbench found
in the specification's stop bounds and two in the handshake that replaced its rule, and a fourth
the review of that handshake, H1 to H9. A fifth table answers the mutants that the release 1.0
sign-off left alive, M1 to M12, a sixth the review of the release 1.3 clock schedule, C1 to C4,
a seventh the review of the release 1.4 clock-gating plan, G1 to G11, and an eighth the review of
the release 1.5 signal-integrity plan, X1 to X14.
Each row names the run or check that covers it.

Runs are named as the testbench calls them (``test=NAME``). The sign-off's twelve runs and the
settings-in-flight run pass on the RTL at 32 points (``refresh_cycles`` 2,048). Layout figures are at the slow corner and come from the
routed layouts of both levels on the previous outline (partitions of 1,035.36 x 1,731.24 um),
unless a row says otherwise.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane read two values per cycle, so a 17-beat record took about 65 cycles and a
       whole-record grant left the port idle three cycles in four. The four lanes finished
       after the next-but-one gate had started, half of the records were dropped, and
       ``refresh_cycles`` came to about 8,300 against 4,096.
     - serious
     - Each lane splits its spectra into eight banks by bin mod 8 and reads eight consecutive
       bins per cycle, so a granted lane sends one beat per cycle (68 of every 128 cycles).
     - workload run (``test=workload``): ``refresh_cycles`` 2,048 at 32 points, 640 records,
       none dropped. Passes.
   * - R2
     - The lane buffers, gate FIFO, output FIFO and enable muxes came to about 27,000 cells,
       78% of a 380 um strip and far above the estimate.
     - serious
     - No record buffer in the lane, buffer writes through clock gates, an 8-beat output FIFO,
       strip height set from the first synthesis at about 60% density, and ``FFT_POINTS``
       chosen for the total nearest 83,000 cells. The top is expected near 19,000 cells.
     - first synthesis (run record First synthesis: cell count and transform length): 30,945
       top cells at 32 points, twice the estimate, so ``FFT_POINTS`` is 32. The routed top
       measured a strip density of 57.6%, and the outline is derived for 59.9%.
   * - R3
     - The front end registered the stream and summed a cycle later. When clk_bf stopped right
       after gate 127's last sample, that gate stayed unwritten, and a clk_bf reset before the
       clock returned lost it.
     - serious
     - The edge that takes a gate's last sample also writes its FIFO entry and advances the
       Gray pointer.
     - stop-restart run (``test=stop_restart``), which stops clk_bf right after the last sample
       of emission 3. Passes, no record lost.
   * - R4
     - In ``shift`` the reset synchronizers are bypassed, so a 1 shifted into the clk_dsp soft
       reset bit cleared the top's clk_dsp chains and all 16 partition chains every few
       cycles.
     - serious
     - Each soft reset term is masked by ``test_mode``, so in ``shift`` every asynchronous
       reset comes from ``rst_n`` alone.
     - scan shift simulation of every chain with random contents in the soft reset bits
       (``make check-scan-partition``, ``make check-scan-top``). Passes on the placed and routed
       partition netlists and on the placed top with 22 chains.
   * - R5
     - With 1-sample gates the 16-entry FIFO held 267 ns. A 50-cycle clk_dsp stop at an
       emission marker dropped gates 16 to 127.
     - serious
     - Gates are 4 to 64 samples, so the FIFO covers 1.07 us. The specification bounds a single
       stop (0.9 us from acknowledge to release) and the stop time per emission (4.8 us at
       25 kHz PRF).
     - stop-restart run: 60 clk_dsp stops (longest 0.88 us) and 60 clk_bf stops in 37,279
       cycles, up to 4.8 us frozen per emission, ``FIFO_OVERFLOWS`` 0. Passes. The per-emission
       bound at 32 points (21.8 us) is not drawn to its edge.
   * - R6
     - After an overflow dropped local gate 18 of one emission, the write of the next
       emission's gate 18 waited for a read that never came and every partition stopped. A
       129th gate marker wrote local gate 32 onto gate 0.
     - serious
     - Exactly 128 entries per emission: missing gates are sent as flagged empty entries,
       markers past gate 127 are discarded and counted, ``GATE_SHIFT`` applies at an emission
       marker. A flagged entry clears its gate's history and gives no record. The write wait
       follows the sequencer's read position.
     - markers run (``test=markers``, 702 records, ``MARKER_DROPS`` 5) and the stop-edges run
       (``test=stop_edges``, a stop past the limit, one overflow, every later record compared
       beat by beat). Both pass. The overflow run (``test=overflow``, a 12 us stop) drives the
       same case against the same records and stays in the testbench outside the sign-off's
       twelve runs.
   * - R7
     - A clk_bf restart in the middle of a gate gave a record with full s+ history and
       truncated s-, and up to 31 queued gates were processed with no history and a 0/0
       centroid.
     - moderate
     - The restart request is a level, cleared by the acknowledge. Partitions apply it at a gate
       boundary and drop their queued gates. A zero power sum gives c = 0 and a flag.
     - clk_bf reset run in mid-traffic (``test=reset_bf``). Passes. Old records that follow the
       reset are checked unchanged.
   * - R8
     - A ``WINDOW`` write inside a clk_dsp soft reset pulse never crossed, so APB read back
       Blackman while the partitions used the default. A change during pass 2 windowed s+ and
       s- differently.
     - moderate
     - A pending bit per held copy, set by each write and by the end of the destination's
       reset. Settings take effect at each partition's and lane's next gate start.
     - settings run (``test=settings``): the settings of the first emission are written inside
       clk_dsp and clk_bf soft reset pulses, and every later change between emissions. Passes.
       settings-in-flight run (``test=settings_in_flight``): one setting written in mid-emission
       in each of eight emissions, every record equal to the model's record with the old or the
       new setting, one switch per partition and lane within the written emission, never back.
       Passes at 32 and 64 points. The exact gate of the switch is not checked, because no port
       shows a gate start.
   * - R9
     - The partition's stack filled 1,515 of 1,520 um, so strip 0 touched the north edge and
       the clock pin sat over it. The clock ran 390 um on Metal5 before it could turn down a
       margin.
     - moderate
     - A 40 um port channel along the north edge, and the clock pin above the west margin where
       the partition's trunk runs.
     - routed partition: clock pin above the west margin, trunk down it, insertion 1.86 to
       2.20 ns and tree skew 0.14 ns.
   * - R10
     - The clk_bf root mux and synchronizer sat at the north middle, which cost about 2 ns of
       the 2.7 ns insertion budget.
     - minor
     - Both sit beside the ``bf_`` pins.
     - clock report of the routed top: clk_bf insertion 1.28 to 1.34 ns. The check over both
       levels (``make check-clock-tree``) has not been run on a routed top.
   * - R11
     - The clk_dsp reset synchronizer sat in a plain channel, far from every partition's
       ``rst_n`` pin.
     - minor
     - It sits in the top strip above the middle of the partition row.
     - routed top with the partition views: reset to partition ``rst_n`` recovery +0.915 ns and
       removal +1.639 ns at the slow corner, +5.129 and +0.609 ns at the fast one. Flat
       recovery and removal (``make check-flat-timing``) have not been run on a routed top.
   * - R12
     - The default macro halo left channels N and S with no rows.
     - minor
     - Halos on the channel sides are set explicitly.
     - floorplan check in CI (halos and keep-outs of the placed partition). Passes. The routed
       partition keeps fenced rows in channels N and S with no routing overflow.
   * - R13
     - Random backpressure could drop records, which pre-computed expected records cannot
       predict.
     - minor
     - The specification states the ``spectrum_ready`` duty without drops (27 of every 42 and
       36 of every 64 cycles at 32 points, 59 of every 106 and 68 of every 128 at 64).
     - backpressure run (``test=backpressure``), held at 27 of every 38 cycles, inside the duty,
       and overload run (``test=overload``, 97 records dropped whole and counted). Both pass. The
       lane bench confirms the edge (49 high cycles in 64 drop nothing, 48 drop eight records).
   * - R14
     - A clk_dsp reset in the middle of a record left the frame store unable to re-frame.
     - minor
     - ``spectrum_first`` marks every header beat.
     - clk_dsp reset run (``test=reset_dsp``): one record cut, the next header re-framed, none
       wrong. Passes.
   * - R15
     - A restart chain built like a reset would assert asynchronously into clk_dsp data logic.
     - minor
     - The restart request crosses through an ordinary synchronizer.
     - clock-domain crossing check of the sign-off on the top with trial partition views
       (15 of 15 crossings). Passes.
   * - R16
     - Refresh at 64 points has no margin (32 x 128 = 4,096), and a record is 9 beats at 32
       points.
     - minor
     - The sequencer starts each gate's first read right after the previous gate's last read.
       The interface document gives both record lengths.
     - workload run: ``refresh_cycles`` 2,048, exactly 32 x 64. The top testbench runs only at
       32 points. The lane and partition unit benches run at both lengths.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - All four lanes complete a record just as the output is held for a stop. The power
       manager stops clk_dsp 40 cycles after the acknowledge and releases the request 60 cycles
       after the restart. Nothing leaves for 100 running cycles while the partitions go on, so
       a lane finds both halves busy and a record is dropped within both stop bounds.
     - serious
     - The dealer, the gate FIFO read side, the partitions and the lanes are frozen by a clock
       gate from the moment ``spectrum_valid`` is held low for a stop until the request is seen
       low. Blocked-but-running time counts as stopped time in both bounds.
     - stop-restart run, with running cycles held before the clock stops and after it
       restarts. Passes, no record lost.
   * - S2
     - A second settings write during the transfer of the first was lost, because the first
       acknowledge cleared the pending bit. A clk_apb reset cleared the pending bits, so clk_dsp
       and clk_bf kept the old settings after the registers returned to their defaults.
     - serious
     - Pending bits reset to 1, are cleared when the registers are captured into the held copy,
       and a set in the same cycle wins.
     - settings run, whose writes land while earlier transfers run, resets-together run
       (``test=reset_all``), which resets each domain at 12 offsets in a transfer, and the
       clk_apb reset run (``test=reset_apb``), which reads the defaults back. All pass.
   * - S3
     - A clk_bf reset cleared the gate FIFO's read pointer and its synchronized write pointer at
       slightly different times while clk_dsp sampled them. The FIFO appeared non-empty for a
       moment, and the dealer could take a false entry or go metastable. Every request and
       acknowledge pair had the same fault.
     - serious
     - Each side is reset asynchronously only by its own domain. The other domain's reset
       arrives as a synchronized flag that clears the side synchronously. Pointers and requests
       have one synchronizer stage more than the flag. A clk_dsp reset is held as a clear
       request until the clk_bf side answers.
     - clock-domain crossing check of the sign-off (passes), and the reset runs for the
       behaviour. Zero-delay simulation cannot show the fault itself. Resets are tested only at
       their fixed lengths (160 ns soft, 20 ns ``rst_n``), from one random start state.
   * - S4
     - The clk_bf restart was acknowledged before the partitions had reached a gate boundary.
       A new emission marker 10 cycles later gave partition 0 new gates that it then dropped
       with the old ones, and the next emission's write to gate 0 waited forever.
     - serious
     - The dealer acknowledges only after all four partitions report ``sample_flush_done`` and
       the FIFO is empty.
     - clk_bf reset run, which sends the first emission marker 0.3 to 1.0 us after the pulse,
       near the acknowledge, and accepts either outcome of section Records around a reset of the
       specification. Passes. Its seed saw the marker taken, so the missed-marker outcome is
       not exercised.
   * - S5
     - The clk_apb soft reset cleared the clk_apb control bit and pulse counter, so the raw reset
       lasted a few nanoseconds. The other domains saw a short pulse that cleared some flops
       and not others, and a clk_dsp soft reset in progress was cut short.
     - serious
     - The soft reset bits and their counter are reset by ``rst_n`` alone, through a
       synchronizer of their own, so every pulse runs its full 160 ns.
     - clk_apb reset run (the next access waits out the whole pulse) and resets-together run
       (all three soft resets at once in mid-traffic). Both pass.
   * - S6
     - An acquisition aborted after gate 63 left 64 missing gates. The front end learned of them
       only at the next emission marker, and writing 64 empty entries through one FIFO port
       took 64 clk_bf cycles while gates 0 to 15 of the new emission had to be written.
     - serious
     - Every entry carries its gate number. The dealer fills missing gates with empty entries
       into all four partitions in parallel, as after an overflow.
     - markers run, whose stimulus cuts an emission in gate 63 and leaves gates 64 to 127
       empty. Passes.

Found by the testbench
======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Stops were bounded one by one and per emission, but not the running time between them.
       Five 0.9 us stops with 0 to 400 ns of running time between them acted as one long stop,
       and the gate FIFO overflowed in every emission.
     - serious
     - First a rule for the power manager, 0.8 us of running time after each stop. The block now
       carries it: a request is taken only while the processing branch's input is idle (section
       Request to acknowledge, and H1 to H9 below).
     - stop-restart run with its 60 stops of each clock at uniformly random points and no
       spacing rule. Passes.
   * - T2
     - With the handshake of H1, a request raised just after ``pm_stop_ack`` fell was taken on
       the stale empty flag of the frozen write pointer synchronizer. A second 0.9 us stop then
       overflowed the gate FIFO, and 89 records were lost.
     - serious
     - A request is taken only three running edges after the last stop.
     - stop-edges run, 0.9 us stops back to back up to the per-emission bound. Passes.
   * - T3
     - A 0.9 us stop taken as the first entry of the emission after an overflow arrived overflowed
       the FIFO again, because the dealer fills the lost gates before it reads on.
     - serious
     - A request is taken only while the dealer holds no entry.
     - stop-edges run (one stop past the exact limit, then stops at the first entry of the next
       emission). Passes.

Review of the changed stop handshake
====================================

T1 was first closed by a rule for the power manager. To carry that rule in the block, the stop
handshake was changed after RTL freeze so that a request is taken only while the gate FIFO reads
empty. The changed section Stops of the specification was reviewed against the requirements
alone, without the RTL, the rest of the specification or the testbench. The first version of the
change held the port from the first cycle in which the FIFO read empty and froze the processing
branch only once the shown beat had transferred and the FIFO read empty again (H1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With the port held, a new entry made the FIFO read non-empty, and the processing branch
       ran on with ``spectrum_valid`` low until the dealer had read it. A stall of the dealer
       behind a full output would never end. The section also still said that the branch was
       frozen from the moment ``spectrum_valid`` was held low.
     - serious
     - The freeze is decided in the cycle in which the FIFO reads empty and the shown beat
       transfers, or none is shown. While the FIFO holds entries the port runs. The branch runs
       at most one cycle with the port held. A full output never stalls the dealer, because the
       lanes drop records (section Output rate and the spectrum_ready duty).
     - stop-restart and stop-edges runs. Pass.
   * - H2
     - The write pointer synchronizer is frozen with the read side, so after the restart the
       dealer sees new entries up to three edges (25 ns) later, which the cover did not count.
     - serious
     - Counted: the exact limit is 909 ns, and the 0.9 us bound stands. The review also
       counted five cycles for the restart and one more cycle before the acknowledge. The
       synchronizer's output falls at most two edges after the request, and the acknowledge
       rises on the first frozen edge, which the section now says in those terms.
     - stop-edges run at 0.9 us and at 1.05 us. Pass, with one counted overflow past the limit.
   * - H3
     - The order of the clock restart and the fall of the request was not stated. A request
       lowered with the clock still stopped hides frozen time from the bound.
     - serious
     - Stated: the power manager restarts clk_dsp before it lowers the request.
     - interface rule, not testable in the block
   * - H4
     - The handshake's phases were not defined: a request pulse too short to be synchronized, a
       request withdrawn before the acknowledge, a new request while the acknowledge is high.
     - serious
     - Stated as a four-phase handshake, with at most three edges from the fall of the request
       to the fall of the acknowledge.
     - stop-restart run (each request waits for the acknowledge to fall)
   * - H5
     - Gate markers closer than 4 samples shorten the cover and lengthen the drain, and with a
       marker on every sample the dealer cannot keep up at all.
     - serious
     - Stated: the bounds assume markers at least 4 samples apart, the shortest gate that
       ``GATE_SHIFT`` allows. Closer markers are outside the bounds, and a full FIFO drops and
       counts as the interface describes.
     - stop-edges run (FIFO full past the limit, counted)
   * - H6
     - 60 stops of up to 0.9 us in 40,000 cycles put about 790 frozen cycles into an emission
       period, above the 576-cycle bound at 64 points.
     - serious
     - The bound per emission is the power manager's, and the stop-restart run prints its
       largest frozen time per emission period. At 64 points the run must keep that bound.
     - stop-restart run at 32 points: largest frozen time 5,968 ns of 21,866 ns. At 64 points
       the run's stimulus exceeds the 4,800 ns bound in two emissions, a listed miss of the
       testbench; no record is lost.
   * - H7
     - The section gives no reset behaviour of the handshake.
     - remark
     - The interface's outcome table and the section Resets give it. Not changed.
     - reset runs
   * - H8
     - The 77-cycle drain assumes that the partition of each entry accepts it, and all 16
       entries can belong to one partition.
     - minor
     - Stated: the corner turn's acceptance and the condition under which it holds.
     - sustained and stop-restart runs
   * - H9
     - Limits were repeated in several units.
     - minor
     - Each limit is now given once, in bold, with the rest as its derivation.
     - none needed

Mutants left alive at release 1.0
=================================

The mutant check of the release 1.0 sign-off passed at both levels but left seven mutants alive in
the partition's draw and five in the top's. The partition's mutants are run in the top testbench
inside ``u_partition0``, so only the top ports can show them. Most of them are flops left out of
reset. In ``func`` every partition reset lasts at least two clk_dsp edges, because the clk_dsp
synchronizer releases after two edges and ``freeze`` is reset, so the processing clock runs
through the reset. A pipeline flop whose inputs are reset therefore takes its reset value anyway.
In test mode the synchronizers are bypassed and a reset can end without any edge, which the
chip reset run now uses: it starts from all ones, resets with scan_clk stopped and then idles
1,000 scan_clk cycles, so a flop that the reset misses keeps a one and has time to reach the
port.

Numbers are those of the mutant check (``mutants/mutants.csv``), P for the partition and T for
the top.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 53

   * - ID
     - Mutant
     - Status
     - Test or reason
   * - M1
     - P7, ``out_real`` of stage 1's twiddle multiplier never reset
     - equivalent
     - A data register without a flag. In ``func`` it takes the rounded product of the reset
       product registers, 0, on the edges inside the reset. In test mode its stale value moves
       down the transform ahead of the first output of any gate, and the power stage raises
       ``result_valid`` only from a gate's first output. The lane takes codes only with
       ``result_valid``, so no port shows the value.
   * - M2
     - P13, ``window_a`` of the window weight never reset
     - equivalent
     - The window number on its way from the read tag to the weight. It is reset in ``func`` as
       M1 is. In test mode the stale weight is used for at most three cycles after the reset,
       and no gate can be read that early, because its entry must first be accepted and
       committed.
   * - M3
     - P28, ``tag_request`` of the corner turn never reset (the cell is its enable bit)
     - equivalent
     - The enable bit only chooses between a bank register and zero for ``entry_data``, which
       carries no first flag. The stale sample takes the path of M1 and is never marked valid.
   * - M4
     - P101, ``active`` stuck at 1 in ``!active`` of ``frame_next``
     - caught
     - After the transform has drained, the next gate waits for the free-running 32-cycle frame
       instead of starting at once, up to 31 cycles later. Records are unchanged, but the
       record latency from a drained partition that the interface now states (145 clk_dsp
       edges after the gate's closing clk_bf edge) is exceeded. The testbench checks that bound
       in every run with ``spectrum_ready`` high (workload run: 136 records checked, 59 late
       in the mutant).
   * - M5
     - P105, ``tag_macro`` of the corner turn never reset (the cell is its first bit)
     - caught
     - Chip reset run (``test=reset_chip``): the stale first flag starts a gate of 64 codes and a
       ``result_done``, and a record leaves the port in test mode without input.
   * - M6
     - P107, ``head_bank == 2'd3`` stuck at 1 in bank 3's write request
     - equivalent at 32 points
     - Every write also writes bank 3 at its own address ``{slot[5:2], gate}``. There bank 3
       holds slot 4m + 3, which is 61 to 63 emissions older than the write of slot 4m, 4m + 1 or
       4m + 2 and outside the window of 32 emissions, and slot 4m + 3's own write replaces it
       before it is read again. A read that meets the extra write wins, so no read is delayed.
       At 64 points the window covers that slot and the records change (not run).
   * - M7
     - P108, ``start`` inverted as the condition of ``active_count``
     - equivalent at 32 points
     - While a gate is read, ``done_count`` runs one entry ahead (more after skipped empty
       gates), so the partition accepts the write of emission n + 1 of gate i while gate i of
       emission n is read. That write goes to slot (n + 1) mod 64, outside the window of
       emissions n - 31 to n, so no read changes. The partition only takes one entry earlier,
       which shows at the port only if the gate FIFO overflows because of the 31-gate limit, and
       the mutant then overflows later, not sooner. At 64 points the slot is the oldest of the
       window being read (not run).
   * - M8
     - T1, ``plan_gap`` of the dealer never reset
     - proved equivalent
     - It survived the release run, whose proof did not finish, and was proved by the mutant
       check at the top in this run. ``plan_gap`` is loaded in the cycle
       in which ``plan_valid`` rises and read only while it is high. The empty flag that it
       drives reaches the dealer stage while no entry is offered, and the partition reads
       ``sample_empty`` only with ``sample_valid``.
   * - M9
     - T2, ``tag_power`` of ``u_partition1``'s power stage never reset (the cell is its first
       bit)
     - equivalent
     - Reset in ``func`` as M1 is. In test mode the stale first flag comes with
       ``result_valid`` low, and the lane takes ``result_first`` only with ``result_valid``. The
       log offset that the flag loads is the transform's reset setting, 32, which equals the
       reset value of the offset it replaces.
   * - M10
     - T92, ``u_gate_fifo.u_restart_sync.stage`` never reset
     - equivalent after a chip reset (derived), not proved
     - On the edges inside a clk_dsp reset the stages take the restart request, which every
       clk_bf reset (the chip reset included) sets. ``restart_seen`` then rises as the reset
       ends instead of two edges later, and the dealer's flush and the restart acknowledge come
       two clk_dsp cycles earlier. The front end, however, writes nothing until both the restart
       request and the gate FIFO's clear handshake have ended. The specification (section First
       marker after a chip reset) derives that the clear frees the front end on the tenth
       clk_bf edge after ``rst_n`` rises and the restart on the ninth or tenth, at every phase
       of the two clocks but a 1 ps window that the synchronizer decides. An acknowledge two clk_dsp cycles earlier frees the restart no later,
       so the first marker taken stays on the tenth edge. A clk_dsp reset without a clk_bf reset
       sets no restart request, so the stages hold 0 either way.
   * - M11
     - T95, ``capture`` stuck at 1 for the clk_bf settings copy
     - caught
     - Settings run (``test=settings``): the settings case has an emission that changes only
       ``GATE_SHIFT`` (3), and a clk_apb reset is written 8 stimulus words before its marker,
       so the marker falls inside the pulse. The front end must keep its held ``GATE_SHIFT``
       until the defaults arrive. The mutant copies the register's reset value at once, and the
       emission's records are wrong (252 errors).
   * - M12
     - T106, ``active`` of ``u_partition2``'s read sequencer never reset
     - caught
     - A reset during a gate leaves ``active`` high with ``step`` at 0, so the sequencer runs a
       64-cycle pass without reads (the gate's history is 0) after the reset. Records are
       unchanged, but partition 2's restart flush, and with it the restart acknowledge after a
       chip reset, comes up to 64 cycles later. The chip reset run (``test=reset_chip``) now
       sends the restart case's first emission marker on the first clk_bf edge that takes
       markers, the tenth after ``rst_n`` rises (152.6 ns in that run). The mutant ignores it
       and starts the records at the next marker, so the case's records come out wrong (116
       errors in the RTL simulation with the mutant).

M10 is hidden at the ports behind the gate FIFO's clear, and M6 and M7 show only at 64 points,
which the sign-off does not run.


Review of the release 1.3 clock schedule
========================================

Release 1.3 holds scan_clk to 2.7 ns of insertion and 0.5 ns of skew over every register of both
levels, with a new clock schedule: the scan port buffer drives only the clk_dsp mux and two branch
buffers, the top's trunk has no tap buffer beside the partitions' pins, and the top's registers are
scheduled to 2.35 ns. The changed section Clock trees of the specification was reviewed against the
requirements and the rest of the specification alone, before the layouts were routed for the
release. Every finding has been fixed in the specification. The figures that cover each row come
from the release 1.3 record run (runs/023).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The insertion budget gave 2.4 ns as the partitions' mean and then added the late derate to
       reach 2.6 ns, while its stages already summed to the latest late arrival. Read as a mid
       mean, 2.4 ns put the partitions 0.17 ns from the top's 2.35 ns schedule, against the
       stated 0.1 ns, and a port budget counted from the largest mean over both levels would lose
       its 0.35 ns allowance for the output stage.
     - inconsistency
     - The budget now says that its stages sum to the latest late arrival, states that the 2.35 ns
       schedule is the layout tool's estimate after the tree, and drops the 0.1 ns claim. It says
       that each level's port budgets count from the mean arrival at that level's own registers,
       so the top's output stage is measured against the top's mean alone.
     - Clock-tree check (``make check-clock-tree``) for the arrivals; the top's sign-off slack
       check for the port budgets.
   * - C2
     - The clk_apb chain was said to end up to 50 ps short, and the budget then put the clk_apb
       registers up to 0.05 ns after the top's latest register.
     - inconsistency
     - The clk_apb registers arrive up to 50 ps early, and the budget bounds the top's scan_clk
       insertion by the clk_dsp registers.
     - Clock-tree check in ``shift``; clk_apb latest 2.54 ns in the specification's table.
   * - C3
     - The clk_bf chain rounds up to a whole buffer, which the budget never bounded. With a stage of
       up to 0.28 ns on top of the clk_dsp partners, the clk_bf registers could reach 2.82 ns in
       shift and widen the skew to 0.58 ns. The text also did not say which crossing the
       rounding protects.
     - error
     - The rounding is bounded by the ``sg13g2_buf_2`` stage (at most 0.13 ns at the slow corner),
       the crossing is named (the write pointer from clk_bf into the clk_dsp synchronizers), and the
       table gives the clk_bf registers' latest arrival in shift. The clock-tree check measures
       them with every other register, so a chain that pushes them past 2.65 ns or the skew past
       0.5 ns fails it.
     - Clock-tree check in ``shift``; clk_bf latest 2.29 ns in the specification's table.
   * - C4
     - The section put the clk_apb mux in a corner of the strip, while the floorplan puts the clock
       and reset logic beside the clk_dsp pin and moves only the clk_bf mux to the corner.
     - inconsistency
     - The clk_apb branch is the short wire to the mux beside the root, and the clk_bf branch the
       long wire to the north-west corner.
     - Text only.

Review of the release 1.4 clock-gating plan
===========================================

The plan of section Clock gating of the specification was reviewed against the requirements and
the specification alone, before the RTL of the gates was committed. The findings below are answered
in the specification. Where a row names a trial build, its figures come from runs/025, which also
says what was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan moved every gate to the partition trunk's feed buffers, which would put the top's
       free-running gates (the settings capture and the status copy of the APB crossings) behind the
       processing gate, so a setting written during a held stop would be lost.
     - error
     - The feed buffers are the partition's alone. At the top every gate stays on the net of its
       own branch, and the tree builder builds and balances its subtree there: the free-running
       gates behind the root mux, the others behind the processing gate.
     - The gate's clock pin is on its branch's net in the RTL (``dsp_clk`` or ``processing_clk``);
       ``test=stop_restart`` and ``test=settings`` pass on the gated RTL.
   * - G2
     - The top's gated registers could end up to 0.2 ns past the mean of the 2.30 ns schedule and
       over 2.65 ns in shift, or well before the partitions and outside 0.45 ns of skew.
     - error
     - The top's gates sit in the top's tree, which the schedule trims as before. The section gives
       the routed figures of a trial build.
     - Clock-tree check of the release run of 1.4: scan_clk at top flops 2.519 ns, at partition
       flops 2.605 ns, skew 0.374 ns; clk_dsp 2.497 ns and 2.583 ns, skew 0.336 ns (runs/026;
       trial g25 in runs/025).
   * - G3
     - The enable budget subtracted only the insertion below the gate, but the enable is launched
       by a register that can arrive as late as the latest register of the level.
     - inconsistency
     - The budget is the period less the latest launching register's arrival past the gate's own
       clock arrival, less the uncertainty and the gate's setup, derived for each level.
     - Flat check's gating lines (``make check-flat-timing``): worst gating setup at the slow corner
       +2.123 ns (partition gates) and +1.391 ns (top gates) in the release run of 1.4 (runs/026;
       trial g17 in runs/025).
   * - G4
     - The queue-entry and history enables decode ``sample_valid`` and ``sample_flush``, partition
       inputs, so the input budget meets a latch that closes at the gate's earlier clock.
     - omission
     - The section states it and gives the measured slack; the inputs keep their budget of 40% of
       the period outside.
     - The partition's sign-off slack check (port budgets) and the flat gating line; in the release
       run of 1.4 the partition's worst gating setup is +0.523 ns, from ``rst_n`` (runs/026).
   * - G5
     - The gate FIFO's 16 x 72 clk_bf entries take no new value in 93.75% of the cycles and appear
       in neither table.
     - omission
     - They were gated before 1.4 (``u_gate_fifo.g_row[*].u_row_gate``, 99.3% closed); the section
       lists the gates that stand from earlier releases.
     - runs/024 (1.3 table).
   * - G6
     - The output queue's eight FIFO entries are in neither table.
     - omission
     - Gated before 1.4 (``u_output_queue.g_entry[*].u_clock_gate``, 93.5% closed); listed with
       the earlier gates.
     - runs/024.
   * - G7
     - ``capture_word`` was left ungated for the ``spectrum_ready`` reason, which does not apply to
       it.
     - inconsistency
     - Gated on a beat from a lane (``u_output_queue.u_capture_gate``).
     - Bench runs on the gated RTL; assertion ``capture_gated``.
   * - G8
     - The clk_bf and clk_apb groups were left ungated for a reason the plan's own rule denies.
     - inconsistency
     - The four held copies and captures of the status and settings crossings are gated
       (``SOURCE_GATE`` and ``DESTINATION_GATE``). The rest (``kx``, ``kz``, ``apb_prdata``,
       ``u_bf_frontend.sum`` and its two counters) keep a reason with their 1.3 power.
     - Clock-tree check, clk_bf and clk_apb rows; bench runs on the gated RTL.
   * - G9
     - The estimate takes the share of cycles with no new value, which bounds the closed share from
       above, and leaves out the gates' and feed buffers' own power.
     - inconsistency
     - The section says that the estimate is an upper bound, and the record gives the measured
       power of each gate's registers and of the gate.
     - ``scripts/gating_estimate.py`` with ``--after``; runs/025.
   * - G10
     - The top table added up to 33 gates and 1,905 flops, not 32 and 2,041, and the 35.4 mW of
       the top's own cells had no source.
     - inconsistency
     - Totals corrected, with the top's own 1.3 power named as the sign-off's top figure less four
       partitions.
     - Text only.
   * - G11
     - The plan gave no insertion, skew or reset figures after gating, with 10 ps of scan_clk
       insertion to spare in 1.3, and the feed buffers load the trunk net in front of the last
       trunk buffer.
     - omission
     - The section gives the trial build's figures, including the load the feed buffers add.
     - Clock-tree check and flat check of trials g17, g22 and g25 (runs/025) and of the release run
       of 1.4 (runs/026).

Review of the release 1.5 signal-integrity plan
===============================================

The first draft of section Signal integrity of the specification was reviewed against the
requirements, the plan and the sections Resets and Clock trees, with the class query and the
rule script beside it, before any layout change was committed. The findings below are answered
in the section as it stands. "Crosstalk check" means ``make check-crosstalk`` in the release run
of 1.5 (runs/028), which gives its figures.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - With the late and early factors in the two extractions, common path pessimism removal
       gives back the whole crosstalk spread of the shared clock path, which is right for hold and
       removal (one edge) but optimistic for setup and recovery (two edges).
     - fault
     - Setup and recovery slacks under the bound lose the capture clock's largest crosstalk
       spread at any register clock pin.
     - Crosstalk check, setup and recovery rows.
   * - X2
     - Factors of 2 and 0 hold only for aggressors no faster than the victim; reset leaves on
       ``sg13g2_buf_2`` and far ends of long trunks are slow victims, and an early factor of 0 is
       optimistic against a faster neighbour switching the same way.
     - fault
     - Each coupling takes its factor from the slews at the corner timed, 1 +/- min(2, 2 tv/ta),
       which reaches 3 and -1 for an aggressor as fast as the victim or faster; a node held at zero
       capacitance is reported.
     - Crosstalk check, factor table and uncounted coupling.
   * - X3
     - Skew as latest late less earliest early arrival without derates measures a different
       quantity from section Clock trees and counts the shared trunk's spread.
     - fault
     - Skew under the bound keeps the mid-arrival definition and moves the latest and earliest
       registers by their own crosstalk increments.
     - Crosstalk check, clock rows.
   * - X4
     - The 50 ps kept under each insertion limit for another team's extraction would count on top
       of the worst-case factor.
     - inconsistency
     - Under the bound the limits are the requirements' own; the 50 ps stays on the nominal
       figures.
     - Crosstalk check and clock-tree check.
   * - X5
     - Recovery and removal, setup and hold were targeted at one corner each.
     - omission
     - Every target is checked at both corners.
     - Crosstalk check.
   * - X6
     - "Removal at fast, early bound" does not say that the capture clock takes the late factor.
     - inconsistency
     - The section says which extraction each side of a check reads.
     - Text only.
   * - X7
     - 20% of the supply is a slew measurement point, not a noise threshold, and the falling glitch
       on a high ``RESET_B`` net is the dangerous one.
     - inconsistency
     - The threshold is stated as a chosen screen with its source; the bound covers both
       polarities.
     - Crosstalk check, glitch rows.
   * - X8
     - The holding-driver estimate with the driver's resistance alone can fall below the truth on a
       long trunk, and Liberty gives no output resistance.
     - fault
     - The estimate takes the driver's resistance from its transition table plus the net's whole
       wire resistance, the full-swing edge, and the smaller of the two bounds.
     - Crosstalk check, glitch rows.
   * - X9
     - The extraction grounds coupling below its threshold, which then keeps a factor of 1.
     - omission
     - The extraction's coupling threshold is set and stated in the check.
     - Crosstalk check.
   * - X10
     - Minimum width departs from the plan's wider rule, and "halves the coupling" is not what the
       track grid gives.
     - inconsistency
     - The rule is twice the width and twice the spacing; the section gives the neighbour
       distances on the grid.
     - Release layouts; sign-off DRC at both levels.
   * - X11
     - "Met without it" for the leaf nets was not measured, and the trunk class also takes short
       clock-gate output nets.
     - overclaim
     - The section says that the check decides it, and names what the class takes in.
     - Crosstalk check, clock leaf rows.
   * - X12
     - The reset query takes ``test_mode`` through the bypass muxes without saying so, and its
       forward walk added no net.
     - inconsistency
     - The section names ``test_mode``; the forward walk is removed.
     - Class counts in the crosstalk check.
   * - X13
     - Hold on data nets with every net bounded is the usual crosstalk failure, yet only a figure.
     - remark
     - Kept as figures, as the requirements of this release ask; a negative one is listed open
       with its nets.
     - Crosstalk check, every-net rows.
   * - X14
     - The list of what the bound leaves out missed RC corners, coupling between the levels and
       buffers added after the rule.
     - omission
     - Added to the list; the top's hold ECO adds no cell on a clock or reset net.
     - Text only.
