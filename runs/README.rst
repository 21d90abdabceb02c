Layout runs
===========

Every layout run of the partition has its own RUN folder under
``build/flow/vdp_partition`` (``pd1`` to ``pd11``, and ``main``). A run is made
with ``make partition-gds``, which chains the clock tree, global route, detailed
route, final and GDS targets, and ``make partition-abstract`` writes the views
that the top reads. The top's runs share ``RUN=topimpl`` and are numbered in
order. Runs 1 to 4 stop at placement (``make top-place RUN=topimpl
NUM_CORES=4``), and runs 13 to 19 go on through the top's clock tree, routing
and GDS targets. Sign-off runs are ``signoff run`` on the configuration of the
level, in full or limited to the timing and electrical checks. The commit
column names the commit that landed the run's change. A run marked "trial" was
made on a working copy whose change was dropped or replaced.

Figures at placement come from ideal clocks and placement parasitics. The
partition's figures at global route use global-route parasitics, and final
figures use extracted parasitics. WNS is the worst setup slack at the slow
corner over every clock, TNS is in ns, and hold is the worst hold slack at
either corner. The partition's flow constraints time a feedthrough from
``test_mode`` to ``scan_out`` that the sign-off constraints remove (``test_mode``
is 0 in func), and a figure marked "ft" is that path. Where sign-off was run on
the same database its figure follows. Utilization is the partition's cell area
over its rows, and strip density is the top's cell area over the strip. A dash
means that the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns, slow)
     - TNS
     - Worst hold (ns)
     - GR overflow
     - DRC (router / deck)
     - Cell area (um2)
     - Util. / strip
   * - pd1
     - partition
     - b64a477, fca3dea
     - GDS
     - +0.04 ft
     - 0
     - -0.017 ft, sign-off +0.0097
     - 0
     - 0 / -
     - \-
     - \-
   * - pd1-cts-a
     - partition
     - trial
     - clock tree
     - +0.070
     - 0
     - -0.013
     - \-
     - \-
     - \-
     - \-
   * - pd2
     - partition
     - trial
     - GDS
     - +0.074
     - 0
     - -0.021 ft
     - 1454
     - 0 (1466 in the first pass) / -
     - \-
     - \-
   * - pd3a
     - partition
     - trial
     - global route
     - +0.011
     - 0
     - -0.024
     - 1462
     - \-
     - \-
     - \-
   * - pd3b
     - partition
     - trial
     - global route
     - +0.058
     - 0
     - -0.032
     - 163
     - \-
     - \-
     - \-
   * - pd3c
     - partition
     - trial
     - global route
     - +0.059
     - 0
     - -0.025
     - 146
     - \-
     - \-
     - \-
   * - pd4
     - partition
     - trial
     - global route
     - +0.072
     - 0
     - -0.025
     - 26
     - \-
     - \-
     - \-
   * - pd4-r
     - partition
     - trial
     - global route
     - \-
     - \-
     - \-
     - 1446
     - \-
     - \-
     - \-
   * - pd5
     - partition
     - trial
     - global route
     - +0.066
     - 0
     - -0.025
     - 4
     - \-
     - \-
     - \-
   * - pd6
     - partition
     - f06f95e
     - GDS
     - +0.08 ft (registers +0.573 at global route)
     - 0
     - -0.031 ft, sign-off +0.032
     - 0
     - 0 / -
     - 553,993
     - 48.54%
   * - pd7
     - partition
     - f06f95e
     - GDS, clean build of the committed flow
     - as pd6 (same DEF)
     - \-
     - \-
     - 0
     - 0 / -
     - 553,993
     - 48.54%
   * - main (pd6 views)
     - partition
     - 0797784
     - GDS and views
     - as pd6
     - \-
     - \-
     - 0
     - 0 / -
     - 553,993
     - 48.54%
   * - pd8
     - partition
     - c400fc3
     - sign-off (rtl, structure, parasitics)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pd9
     - partition
     - trial
     - GDS
     - +0.066 (global route)
     - \-
     - -0.024 ft
     - 111
     - 0 / -
     - 551,527
     - 48.53%
   * - pd10
     - partition
     - ccd2d1a
     - GDS
     - +0.057 (global route), sign-off +0.322
     - \-
     - -0.028 ft, sign-off -0.0009
     - 0
     - 0 / -
     - 549,921
     - 48.39%
   * - pd11 (main)
     - partition
     - 92a32b0, f0b0767
     - GDS and views
     - +0.08 ft, sign-off +0.299
     - \-
     - -0.030 ft, sign-off +0.039
     - 0
     - 0 / -
     - 549,772
     - 51.55%
   * - sign-off, whole (main)
     - partition
     - 4edcc8f
     - sign-off FAIL (coverage, mutants, record)
     - +0.299 (recovery)
     - \-
     - +0.039
     - \-
     - 0 / 0
     - 549,772
     - 51.55%
   * - 1
     - top
     - before 55f7aab
     - placement
     - -7.856
     - -20,455
     - -9.716
     - \-
     - \-
     - 903,059
     - \-
   * - 2
     - top
     - trial
     - placement
     - -5.033
     - -16,617
     - +0.095
     - \-
     - \-
     - 921,526
     - \-
   * - 3
     - top
     - 55f7aab
     - placement
     - +1.168
     - 0
     - +0.218
     - \-
     - \-
     - 877,748
     - \-
   * - 4
     - top
     - b69ff7d
     - placement, early sign-off PASS-PARTIAL
     - +1.196
     - 0
     - +0.347
     - \-
     - \-
     - 877,487
     - \-
   * - 5 to 12
     - top
     - \-
     - no figures kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 13
     - top
     - 78cfbd1
     - GDS
     - +0.007
     - 0
     - +0.056
     - 21
     - 0 / -
     - 926,552
     - 57.6%
   * - 14
     - top
     - f0b0767
     - detailed route
     - \-
     - \-
     - \-
     - 21
     - 0 / -
     - \-
     - \-
   * - 15
     - top
     - trial
     - global route
     - \-
     - \-
     - \-
     - 9
     - \-
     - \-
     - \-
   * - 16
     - top
     - trial
     - global route
     - \-
     - \-
     - \-
     - 17
     - \-
     - \-
     - \-
   * - 17
     - top
     - \-
     - no figures kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 18
     - top
     - 7ce0ec5
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
   * - 19
     - top
     - 7ce0ec5
     - GDS
     - +0.358
     - 0
     - +0.102
     - 0
     - 0 / -
     - 934,474
     - 60.4%
   * - sign-off A
     - top
     - 7ce0ec5
     - sign-off slack and electrical, FAIL
     - -0.114 (shift recovery)
     - \-
     - -1.611 (shift)
     - \-
     - \-
     - \-
     - \-
   * - sign-off B
     - top
     - f19e5bf
     - sign-off slack and electrical, FAIL
     - +0.274
     - \-
     - -0.111 (shift)
     - \-
     - \-
     - \-
     - \-
   * - sign-off C
     - top
     - 1cb63c4
     - sign-off slack and electrical, PASS
     - +0.195
     - \-
     - +0.0078 (shift)
     - 0
     - 0 / -
     - \-
     - \-
   * - trial main
     - both
     - 93389fa
     - GDS, sign-off slack and clocks, FAIL
     - top +0.083
     - \-
     - top +0.090, partition +0.054
     - \-
     - \-
     - \-
     - \-
   * - trial G
     - both
     - trial
     - GDS, sign-off slack and clocks, PASS
     - top +0.507, partition +0.399
     - \-
     - top +0.084, partition +0.029
     - \-
     - \-
     - \-
     - \-
   * - trial I
     - partition
     - 93389fa
     - GDS, sign-off slack and clocks, PASS
     - +0.414
     - \-
     - +0.054
     - \-
     - \-
     - \-
     - \-
   * - trial s1
     - both
     - 0276cee (without c0e4e44)
     - GDS, sign-off slack, clocks, electrical, PASS
     - top +0.195
     - \-
     - top +0.023
     - \-
     - \-
     - \-
     - \-
   * - trial s4
     - both
     - trial
     - GDS, sign-off electrical FAIL (port buffers)
     - top +0.082
     - \-
     - top +0.083
     - \-
     - \-
     - \-
     - \-
   * - trial t1
     - top
     - trial
     - GDS, sign-off slack and electrical FAIL
     - top +0.630
     - \-
     - -0.007 (shift output hold)
     - \-
     - \-
     - \-
     - \-
   * - trial t2
     - top
     - c0e4e44
     - GDS, sign-off slack, clocks, electrical, routing, PASS
     - +0.630
     - \-
     - +0.066
     - \-
     - 0 / -
     - \-
     - \-
   * - release
     - both
     - aa1e808
     - GDS, whole sign-off PASS at both levels, again with --release
     - partition +0.414, top +0.630
     - 0
     - partition +0.054, top +0.066
     - partition 0, top 1
     - 0 / 0
     - 555,636 (partition)
     - 52.54%
   * - trial 1.1
     - both
     - a23a18e
     - GDS, whole sign-off: partition all but record (cell area 2.5% over 1.0's row), top all but
       levels (the partition's verdict)
     - partition +0.397, top +0.680
     - 0
     - partition +0.129, top +0.079
     - \-
     - 0 / 0
     - 569,580 (partition)
     - 53.94%
   * - release 1.1
     - both
     - 3f5fe32
     - GDS, whole sign-off PASS at both levels, again with --release
     - partition +0.397, top +0.680
     - 0
     - partition +0.129, top +0.079
     - \-
     - 0 / 0
     - 569,580 (partition)
     - 53.94%
   * - trials base to h05
     - partition
     - trial
     - global route (record 021)
     - +0.001 to +0.089 ft
     - 0
     - -0.012 ft to +0.032
     - \-
     - \-
     - 569,580 to 531,906 (partition)
     - \-
   * - trials c1 to c4
     - both
     - 56b4f0a to 5a24e57
     - GDS, sign-off timing, electrical and parasitics PASS, flat check
     - partition +0.301 to +0.323, top +0.270 to +0.379
     - 0
     - partition +0.088 to +0.105, top +0.040 to +0.082
     - \-
     - \-
     - 530,803 to 530,966 (partition)
     - 50.27% to 50.29%
   * - release 1.2
     - both
     - aeeb461 (code 5a24e57)
     - GDS, whole sign-off PASS at both levels, again with --release
     - partition +0.323, top +0.379
     - 0
     - partition +0.088, top +0.053
     - \-
     - 0 / 0
     - 530,803 (partition)
     - 50.27%
   * - trials a1 to a16, e1 to e7, eA to eF
     - both
     - f0abc9c to ffc1159, and trial
     - clock tree (e1 to e7), else GDS, sign-off timing, electrical and parasitics, flat clock-tree check (record 023)
     - partition -0.117 to +0.364, top +0.214 to +0.804
     - 0
     - partition +0.033 to +0.093, top +0.077 to +0.097
     - \-
     - \-
     - 535,622 to 536,912 (partition)
     - 50.73% to 50.85%
   * - release 1.3
     - both
     - ffc1159
     - GDS, whole sign-off PASS at both levels, again with --release
     - partition +0.364, top +0.759
     - 0
     - partition +0.078, top +0.084
     - \-
     - 0 / 0
     - 536,912 (partition)
     - 50.85%

   * - trials g1 to g26
     - both
     - 8d07dd9 to e157605, and trial
     - partition clock tree (g1 to g16), else GDS, sign-off timing, clocks, parasitics and power, electrical and gate-level runs in g26, flat clock-tree check (record 025)
     - partition +0.089 to +0.395, top -0.040 to +0.886
     - 0
     - partition -0.049 to +0.066, top +0.051 to +0.091
     - \-
     - \-
     - 539,027 to 539,886 (partition, g25 and g26)
     - 51.05% to 51.13%
   * - release 1.4
     - both
     - e157605
     - GDS, whole sign-off PASS at both levels, again with --release
     - partition +0.391, top +0.119
     - 0
     - partition +0.058, top +0.084
     - \-
     - 0 / 0
     - 539,027 (partition)
     - 51.05%
   * - trials t1 to t8
     - both
     - 52d2cbc to 4235d13, and trial
     - GDS, sign-off timing, clocks and electrical (t2 to t5, t8), whole sign-off in t3, crosstalk check (t3 to t7), clock-tree check (t2, t8) (record 027)
     - partition +0.066 to +0.418, top +0.685 to +0.757
     - 0
     - partition +0.010 to +0.072, top +0.079 to +0.085
     - \-
     - \-
     - \-
     - \-
   * - release 1.5
     - both
     - 4235d13
     - GDS, whole sign-off PASS at both levels, again with --release; clock-tree and crosstalk checks miss
     - partition +0.374, top +0.685
     - 0
     - partition +0.060, top +0.085
     - \-
     - 0 / 0
     - 538,505 (partition)
     - 51.00%
   * - trials b1, b2 and u1 of 1.6
     - both
     - 4dcd4ba to 762ae58, and trial
     - GDS; b1 stopped in the top's hold ECO (RSZ-3017), b2 and u1 sign-off slack, u1 clock-tree check (record 029)
     - b2 partition +0.405, top +0.274; u1 partition +0.174, top +0.152
     - 0
     - b2 partition +0.055, top +0.081; u1 partition +0.040, top +0.040
     - \-
     - \-
     - 540,533 (partition, b2)
     - \-
   * - release 1.6
     - both
     - 762ae58
     - GDS, whole sign-off PASS at both levels, again with --release; clock-tree and crosstalk checks miss
     - partition +0.405, top +0.274
     - 0
     - partition +0.055, top +0.081
     - \-
     - 0 / 0
     - 540,533 (partition)
     - 51.19%
   * - trials A to L, Fe, Fe2, Le and Ie of 1.7
     - both
     - 762ae58 to e435a49, and trial
     - GDS; crosstalk check on each; sign-off slack on F and from H on (record 030)
     - partition +0.202 from D on; top F +0.210, Fe2 +0.220, H -0.728, I +0.039, J -0.021, K -0.621, L +0.148, Le +0.284, Ie -0.599
     - \-
     - partition +0.041 from D on; top F +0.023, Fe2 +0.025
     - \-
     - \-
     - \-
     - \-
   * - release 1.7, not taken
     - both
     - ec9ea5f
     - GDS, whole sign-off PASS at both levels, partition again with --release; clock-tree check misses scan_clk (record 030); layout scripts taken back at 5643065
     - partition +0.202, top +0.220
     - 0
     - partition +0.041, top +0.025
     - \-
     - 0 / 0
     - 547,385 (partition)
     - 51.84%
   * - trials M to W of 1.7
     - both
     - ec9ea5f to c8275d2, and trial
     - GDS; crosstalk check, sign-off slack and clocks, and the clock-tree check on each (record 031)
     - partition +0.341 (M, O), +0.379 (N, P to W); top M +0.469, N +0.443, O -0.175, P +0.633, Q +0.568, R +0.637, S +0.694, T +0.591, U +0.623, W +0.724
     - \-
     - partition +0.073; top M +0.029, N +0.066, O +0.035, P +0.010, Q -0.127, R -0.106, S -0.091, T -0.028, U +0.032, W +0.029
     - \-
     - \-
     - \-
     - \-
   * - release 1.7, replaced
     - both
     - c8275d2
     - GDS, whole sign-off PASS at both levels, again with --release; clock-tree check misses the 50 ps to keep, crosstalk check misses with every figure at 1.5's or better; the top's removal in shift 0.4 ps under the 0.2 ns floor (record 031)
     - partition +0.379, top +0.623
     - 0
     - partition +0.073, top +0.032
     - \-
     - 0 / 0
     - 541,219 (partition)
     - 51.26%
   * - trial X of 1.7
     - top
     - 5bf3457
     - the top's ECO and views on trial U's routed layouts; crosstalk check, sign-off slack and clocks, and the clock-tree check (record 032)
     - partition +0.379, top +0.623
     - \-
     - partition +0.073, top +0.032
     - \-
     - \-
     - \-
     - \-
   * - release 1.7
     - both
     - 5bf3457
     - GDS, whole sign-off PASS at both levels, again with --release; clock-tree check misses the 50 ps to keep, crosstalk check misses with every figure at 1.5's or better (record 032)
     - partition +0.379, top +0.623
     - 0
     - partition +0.073, top +0.032
     - \-
     - 0 / 0
     - 541,219 (partition)
     - 51.26%

The top's runs after 19, made while closing hold in scan shift, are given by
their sign-off runs A to C. The whole sign-off runs of both levels are in
record 012. The trial runs after them (record 013) rebuilt both levels from
synthesis in a run folder of their own, with the layout flow's own settings
except where the commit column says trial; their figures are the sign-off's
slack and clocks checks only. The release run of 1.0 is in record 014 and that of 1.1 in
record 020; the trial of 1.1 was the same layouts, in record 018. The trials of 1.2 and its
release run are in record 021, the trials of 1.3 on the kit's Liberty 0.1.4 and its release
run in record 023, the clock-gating trials of 1.4 in record 025 and its release run in record
026, and the signal-integrity trials of 1.5 in record 027 and its release run in record 028. The
trials and the release run of 1.6 are in record 029, and those of 1.7 in records 030 (the first
layout, not taken), 031 and 032 (the top's removal margin).

Records
-------

======  =========================================================
Record  Subject
======  =========================================================
001     First synthesis, cell count and transform length
002     Top placement with static ``test_mode`` and ``scan_en`` (runs 1 to 4)
003     Partition overflow at the channel mouths (pd2 to pd6)
004     Partition supply shapes and the port channel (pd9, pd10)
005     Early SRAM clock for address hold (pd10, pd11)
006     Top clock trunk and routing overflow (runs 13 to 19)
007     The 2:1 outline (b69ff7d, f0b0767)
008     Whole sign-off run of the partition
009     First mutant run at the top and the testbench's findings
010     Top hold in scan shift (sign-off A to C)
011     Partition clock tree and scan port buffers (pd1)
012     Whole sign-off runs of both levels (6ce88f0, e7caedc)
013     Flat timing, reset in shift and clock insertion (trials main to t2)
014     Release run of both levels
015     IR feed points, the top's abstract and the stop handshake
016     Rows inside the outline
017     Mutants left alive by the release sign-off
018     Reset trees, the top's clock insertion and the Liberty revisions
019     Release 1.0: worst paths, timers and equivalence
020     Release 1.1
021     Release 1.2: area recovery
022     Standard-cell Liberty 0.1.3 against 0.1.4 (generated)
023     Release 1.3: the kit's Liberty and the scan clock
024     Register activity of the workload run, release 1.3 (generated)
025     Release 1.4: clock gating trials
026     Release 1.4: clock gating (release run)
027     Release 1.5: signal-integrity trials
028     Release 1.5: signal integrity (release run)
029     Release 1.6: four RTL mends (release run)
030     Release 1.7: clock and reset layout under the crosstalk bound (trials and release run)
031     Release 1.7: second layout, trials and release run
032     Release 1.7: the top's removal margin in the ECO (trial and release run)
======  =========================================================
