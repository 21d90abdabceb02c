Mutants left alive by the release sign-off
==========================================

The mutant check passed at both levels in the release run, but left mutants alive that the
testbench should answer. Both levels' mutant checks were repeated on ``a6dcb3d`` (``signoff run
... --only mutants -j 4``) and left the same draw alive, except the top's ``plan_gap`` of the
dealer, whose proof finished this time and found it equivalent.

::

   survivor 7 (all): rtl/vdp_twiddle_multiplier.sv:103: ...u_twiddle.out_real is never reset
   survivor 105 (control): rtl/vdp_corner_turn.sv:186: u_corner_turn.tag_macro is never reset
   survivor 95 (control): rtl/vdp_handshake_sync.sv:114: u_apb_registers.u_bf_settings.capture stuck at 1 ...

Most of them are flops left out of reset. The mutant runs start from all ones, but in ``func``
every reset of the processing branch lasts at least two clk_dsp edges, so a pipeline flop takes its
reset value from the reset flops before it anyway. Only in test mode, where the synchronizers are
bypassed, can a reset end without an edge. The chip reset run already resets in test mode with
scan_clk stopped, but it went back to ``func`` after about 90 scan_clk cycles, before a gate could reach
the port. It now starts from all ones (``+verilator+rand+reset+1``) and idles 1,000 scan_clk cycles
first, so the first flag left in ``tag_macro`` starts a gate and its record leaves the port in test
mode, which the run's test-mode check reports. The other flops left out of reset carry data or a
flag that the next stage takes only with a valid flag, and the design review (M1 to M3, M9) gives
the argument for each.

The clk_bf copy of ``GATE_SHIFT`` with its capture stuck at 1 took the register's reset value at
once when clk_apb was reset, where the specification has clk_bf keep its held setting until the
defaults arrive. The settings case gained a seventh emission that changes only ``GATE_SHIFT`` (3),
and the settings run writes a clk_apb reset 8 stimulus words before its marker, so the marker
falls inside the 160 ns pulse. The mutant then sums that emission's gates over 4 samples and the
run reports 252 errors.

=====================================  =====================  =====================
Mutant check                           a6dcb3d                1c432ea
=====================================  =====================  =====================
partition, all                         27 of 30 (90%)         27 of 30 (90%)
partition, control                     16 of 20 (80%)         17 of 20 (85%)
partition, time                        294 s                  262 s
top, all                               29 of 30 (96.7%)       29 of 30 (96.7%)
top, control                           17 of 20 (85%)         18 of 20 (90%)
top, time                              720 s                  645 s
=====================================  =====================  =====================

Caught now: partition 105 by the chip reset run, top 95 by the settings run. On ``1c432ea`` the
bench passed 15 of 15 items at the partition (74 s) and 18 of 18 at the top (194 s), and design
and coverage passed at both levels.

Still alive: partition 7, 13, 28, 101, 107 and 108, top 2, 92 and 106. Six of them are
equivalent at the ports at 32 points, and three (partition 101, top 92 and 106) change only
latencies that the specification leaves free (design review M1 to M12). The specification's
``rst_n`` row in section Records around a reset does not say that a marker before the restart
acknowledge is ignored, and no time from a reset to the first marker taken is stated, so no run
can catch top 106. Neither 64-point claim (M6, M7) was run, and ``make ci`` was not run as a
whole, because its top step uses 8 threads.

Latencies behind partition 101, top 92 and top 106
--------------------------------------------------

The design's restart and gate-start times were traced in the RTL simulation of the workload and
chip reset runs (no sign-off run, no change to the testbench or the design). After each chip
reset the restart acknowledge rose exactly 8 clk_dsp cycles after the clk_dsp reset ended, and
the front end could take markers 136 to 147 ns after ``rst_n`` rose.

::

   rst_n rise 95704.900 ns, clk_dsp reset end +2 cycles, restart_seen +4, acknowledge +10
   restart request falls 95840.844 ns, gate FIFO clear ends 95840.844 ns (same clk_bf edge)
   power-up: restart request falls 155.142 ns, gate FIFO clear ends 171.810 ns (one edge later)

The front end is blocked until both end, so top 92, whose acknowledge comes two clk_dsp cycles
earlier, leaves the first marker taken where it was at these phases. It is now listed as
probably equivalent, with the margin at every phase still to be derived. Top 106 delays the
acknowledge by up to 64 cycles and stays open until the specification states the time to the
first marker taken and the chip reset run sends a marker at it. Partition 101 stays open too.
Every one of the 34 gate 0 starts of partition 0 in the workload run began with the sequencer
drained, so a stated bound from a gate's closing to its record would catch it in that run.

Not done: no specification text, no testbench check and no sign-off run (mutants, lock, design,
bench, coverage) for these three. The mutant check results above are unchanged.

First marker and record latency stated and checked
--------------------------------------------------

The specification now states both times, and the testbench checks them at the chip ports only, as
the mutant check runs the partition inside the top netlist.

After a chip reset the front end takes no marker until the restart and the gate FIFO's clear have
both ended. Counting edges from the rise of ``rst_n``, the restart frees it on the fifth clk_bf edge
after the acknowledge (the tenth clk_dsp edge), which is clk_bf 9 or 10, and the clear frees it on
clk_bf 10 at every phase, so the first marker taken is the one on the tenth clk_bf edge (150.0 to
166.7 ns). The earlier figure of 136 to 147 ns was the fall of the restart request, one edge before
the first edge that takes a marker. The chip reset run now counts both paths on the clock ports
after the mid-traffic reset and loads the restart case's first emission marker so that it arrives on
the later edge.

::

   [95.8 us] first emission marker on the clk_bf edge at 95857.509 ns, 152.609 ns after rst_n rose (restart 152.608, clear 152.609)

A gate whose partition has drained starts at once, and its header beat then transfers on the 145th
clk_dsp edge after the clk_bf edge that closes the gate (10 edges to the start, 135 to the header).
A gate that closes after its partition's previous header beat always finds the partition drained.
The testbench checks these records against 145 edges plus the one edge by which its arrival count
can precede the closing edge, unless another record held the port in the cycle before. It skips
records of gates that closed during backpressure, a stop or the 80 cycles after a reset, gates
behind a gap, and the overflow run after its cut.

=====================================  =====================  =====================
Mutant check                           1c432ea                acc3094
=====================================  =====================  =====================
partition, all                         27 of 30 (90%)         27 of 30 (90%)
partition, control                     17 of 20 (85%)         18 of 20 (90%)
partition, time                        262 s                  309 s
top, all                               29 of 30 (96.7%)       29 of 30 (96.7%)
top, control                           18 of 20 (90%)         19 of 20 (95%)
top, time                              645 s                  683 s
=====================================  =====================  =====================

Caught now: partition 101 (first by ``test=overflow,seed=10``), whose gates wait up to 31 cycles for
the frame after the partition has drained, and top 106 by ``test=reset_chip``, whose restart
acknowledge comes late enough that the marker on the tenth edge is ignored. In the RTL simulation
with the mutants, partition 101 made 59 of the 136 checked records of the workload run late (up to
171 cycles against at most 146), and top 106 gave 116 errors in the chip reset run. The design
checked 136 records in the workload run and none was late.

Both levels' mutant checks ran with ``--only mutants -j 4``. ``--only lock,design,bench,coverage``
passed at the partition (design 14 of 14, bench 15 of 15 in 139 s, coverage 44 of 44) and at the top
(design 14 of 14, bench 18 of 18 in 203 s, coverage 3 of 3), both on acc3094. ``lock`` was not
applicable in the work tree, because it has no lock file to compare.

Still alive: partition 7, 13, 28, 107 and 108, top 2 and 92. Top 92 is now argued equivalent after a
chip reset from the derived edges (design review M10), not proved. Not run: ``make ci`` as a whole,
the 64-point claims (M6, M7), and a first-marker check after the power-up reset or a clk_bf soft
reset.

