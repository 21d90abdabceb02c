Release run of both levels
==========================

Both levels were rebuilt from a clean clone of commit ``aa1e808``, with the
locked limits beside it and an empty ``build/``, by::

   make signoff SIGNOFF_FLAGS=--record

which builds both levels to GDS with the top's hold ECO, signs off the
partition and then the top with ``--record``, and runs the project's checks and
the hand-off checks on the same layouts. Each level was then signed off again
with ``signoff run --release`` (``--out build/release/NAME``), which compares
its figures with the rows just recorded and allows no open item.
``signoff/pending`` was empty. The commits after ``aa1e808`` change only
documents, records, pictures and ``runs/signoff.csv``.

Verdicts
--------

::

   make signoff SIGNOFF_FLAGS=--record
   PASS  drc          3 of 3 items passed, 1014 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdp_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lvs          10 of 10 items passed, 673 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   signoff run ... --release
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS vdp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       47 of 47 items passed, 0 s
   SIGNOFF PASS vdp_top: 30 passed; not applicable: frozen, rebuilt, faults

Figures
-------

=============================  ===================  ===================
Figure                         vdp_partition        vdp_top
=============================  ===================  ===================
setup, slow, func              +0.414 ns            +0.630 ns
hold, fast                     +0.054 ns            +0.066 ns
logic cells                    28,189               28,995 (141,751 over
                                                    both levels)
power, workload                39.9 mW              195.8 mW with the
                                                    partitions
IR drop, worst rail            0.825 mV (0.069%)    0.736 mV (0.061%)
DRC, router violations         0, 0                 0, 0
mutants killed                 90%                  96.7% (control 85%)
line and branch coverage       100%, 99.6%          95.7%, 91.4%
clk_dsp mean arrival, slow     \-                   2.672 ns
scan_clk mean arrival, slow    \-                   3.100 ns
=============================  ===================  ===================

The whole figure sets are the rows of ``runs/signoff.csv``.

Project checks
--------------

``make checks`` on the same layouts passed every check::

   scan_shift: PASS (vdp_partition, 4 chains)
   scan_shift: PASS (vdp_top, 22 chains)
   reset_x: PASS (RTL and both netlists)
   flat_timing: PASS (mode func, corner slow)      setup +0.161, hold +0.101 ns
   flat_timing: PASS (mode func, corner fast)      hold +0.013 ns
   flat_timing: PASS (mode shift, corner slow)
   flat_timing: PASS (mode shift, corner fast)     removal +0.367 ns
   clk_dsp  partition  15528  2.676  2.818  2.994  5.000  insertion met
   clk_dsp  top         7260  2.544  2.779  2.974  3.000  insertion met
   clk_dsp  both       22788  2.544  2.818      -  0.700  skew 0.275 met
   utilization_channels: standard cells 555636 um2 over free rows 1057507 um2: utilization 52.54%
   utilization_channels: channel u_partition0 to u_partition1: 29.76 um wide, 1697.22 um long
   stop_restart: PASS (60 and 60 stops in 37,159 cycles, 1,280 records, 0 lost)
   ir_sources: PASS

The recovery and removal figures by class of reset pin are in the integration
notes, section Resets.

What was not run
----------------

The layouts were not built at 64 points, which only the testbench runs
(``make bench-64``, two listed misses in the README). The release bars leave
out the extra bench run ``settings_in_flight``; in the record run it ran in the
coverage and mutant checks and passed.
