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
