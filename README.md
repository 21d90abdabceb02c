# Nushagak-VDP

Nushagak-VDP is the transverse-oscillation vector Doppler processor of a vascular ultrasound
ASIC, in IHP SG13G2 at 120 MHz. It takes the beamformer's two receive lines per emission as
16-bit baseband I and Q, averages them into 128 range gates, and for every gate computes the
power spectra of the two single-sideband signals over the last 32 emissions with a radix-4
transform. It maps each gate's pair of spectra into an axial and a lateral velocity spectrum,
adds the two centroid velocities, and sends each gate as a record of 8-bit log values on a
64-bit valid/ready port. APB3 sets the gates, the window and the scaling.

The block is hardened in two levels. Four identical partitions (`vdp_partition`), each with 32
gates and four 512x64 SRAMs, stand in a row along the south edge. The top (`vdp_top`) holds
the beamformer front end, the gate FIFO, the dealer, four result lanes, the output queue, the
register file and the clock and reset logic in a strip along the north edge. The clocks are
clk_dsp (120 MHz), clk_bf (60 MHz, forwarded by the beamformer), clk_apb (50 MHz) and scan_clk
(25 MHz in scan shift).

![Routed top level](doc/images/vdp_top_routed.png)

The routed top of the release run of 1.7 (commit `5bf3457`) with the four partitions, drawn by
`make pictures` from the final DEFs: cells show the placement density, the sixteen SRAMs stand in
two strips in each partition, and the clock trunks of both levels are drawn in cyan. The
partition alone is in [doc/images/vdp_partition_routed.png](doc/images/vdp_partition_routed.png).

## Status

Release 1.7 passes the sign-off command at both levels but is not signed off, because two of the
project's checks still fail on its layouts. It keeps 1.6's RTL, constraints and testbench and
lays out both levels again against the crosstalk bound (runs/031): the clock and reset trunks keep
their neighbours 0.7 um away, the top's feeds to the partitions 0.42 um, each partition pin has a
branch buffer of its own, the top's tree takes no cell weaker than an inverter of 4 or a buffer of
8, and long reset nets get strong drivers and, at the top, spaced leaves. The top's ECO keeps
0.3 ns of removal slack on every reset pin in its own timing, so that the top's sign-off keeps the
0.2 ns floor (runs/032). Its release run, `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit `5bf3457` with the locked files beside it, ended in SIGNOFF PASS at `vdp_partition` (29
checks) and at `vdp_top` (30 checks), `lock` passed at both, DRC and LVS among them, and `signoff run --release` then passed on both
levels (30 and 31 checks). The two checks that fail stand in `signoff/pending`, and release 1.4
(commit `e157605`, runs/026) stays the last release that is signed off:

- the clock-tree check: scan_clk reaches the partition's latest register at 2.679 ns and the
  top's at 2.652 ns, both under the 2.7 ns limit but not by the 50 ps to keep (1.6: 2.721 ns,
  over the limit, and 2.650 ns); the skew over both levels is 0.391 ns (1.6: 0.410 ns);
- the crosstalk check: under the bound on the clock and reset nets every figure is at 1.5's or
  better, but flat setup (-0.177 ns), hold at fast (-0.014 ns), clk_bf and scan_clk skew (0.570
  and 0.568 ns against 0.5 ns) and the top's setup alone (-0.023 ns) still miss, and one net, the
  clk_bf port's wire, stays over the glitch threshold (24.9%).

Every nominal limit or target that 1.6 met is met again, and scan_clk at the partition's
registers, which 1.6 missed, is earlier than 1.6's 2.721 ns. Against 1.6's values these moved the
wrong way, each inside its limit: partition setup +0.379 ns (1.6: +0.405 ns), top hold +0.032 ns
(+0.081 ns), the top's scan_clk insertion 2.652 ns (2.650 ns), clk_bf skew 0.247 ns (0.146 ns),
the top's workload power with its partitions 152.5 mW (151.4 mW; the top's clock tree draws 8.6 mW
against 7.5 mW), partition utilization 51.26% (51.19%) and the top's own removal at the
fast corner in shift, +0.223 ns against the 0.2 ns floor (1.6: +0.288 ns). The workload power at
the typical corner is 31.6 mW per partition (target 35.0 mW). The release run of `c8275d2`
(runs/031) had the same layouts before the top's ECO, whose 0.25 ns margin left that removal at
+0.1996 ns, 0.4 ps under the floor.

A first layout of 1.7 (commit `ec9ea5f`, runs/030) brought the crosstalk figures to 1.5's with a
partition tree of strong cells, `buf_16` roots at the top and spaced clock leaves, but scan_clk
then reached the partition's latest register at 2.909 ns on the sign-off's extraction, and it was
not taken. The second layout keeps 1.6's partition tree, forces no buffer at the top's roots and
spaces no clock leaf; the trials that led to it were each judged by the clock-tree check on the
sign-off's extraction as well (runs/031). Every ECO script of 1.6 and 1.7a still runs in 1.7's
layout (the hold and setup ECO and the long reset leaves' spacing in `flow/vdp_top/eco.tcl`); the
pieces of 1.7a that 1.7 leaves out, the clk_bf root mux moved beside its pin and a `buf_16` forced
at each root of the top's tree, are placement and tree settings and stand in commit `ec9ea5f`.

RTL freeze was declared at commit `f8fcbec`. Four changes came after it. The clk_dsp stop handshake
takes a request only while the processing branch's input is idle, with a review finding as its
reason (commits `631d763`, `47fc1ac` and `c667c1d`, design review T1 to T3 and H1 to H9). Release
1.4 adds 12 clock gates to each partition and 38 to the top, each with an assertion, and opens the
new gates in front of registers with an asynchronous reset while that reset is asserted, with 1.3's
area and power report as its reason (commits `8d07dd9` and `99e7e71`, specification section Clock
gating, design review G1 to G11). Release 1.5 takes the beamformer stream into registers on the
falling edge of clk_bf, with the hold cells of 1.4's input paths (runs/027) as its reason
(commit `20ae0aa`, specification section Front end). Release 1.6 mends four defects found against
the specification and the interface, each with a unit bench that fails on 1.5's RTL and passes on
1.6's (runs/029): a gap left by a short emission no longer holds the gate FIFO's read side
(`make unit-gaps`), an emission lost whole at a full FIFO is counted and sent as empty entries
(`make unit-gaps`), the partition samples Kz and Kx with its other settings and returns them to the
lane (`make unit-settings-split`), and the gate FIFO's words and the handshakes' held copies have
no reset, so that no reset changes a value that the other clock can still take (`make
unit-crossing`). `FFT_POINTS` is 32, chosen from the first synthesis count
(runs/001-first-synthesis.rst).

CI (`.ci/run` from a clean clone under `env -i` with the machine's PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE and an empty HOME) passed 17 of 17 steps, with the unit benches, the mutant proofs,
mutants and coverage, on commit `5bf3457`, the release commit of 1.7, in 18 min; the commits
after it change records and documents only.

| Release | Code commit | Record | `vdp_partition` | `vdp_top` |
|---|---|---|---|---|
| 1.0 | `aa1e808` | runs/014, runs/019 | SIGNOFF PASS (29 checks); `--release` PASS (30) | SIGNOFF PASS (30); `--release` PASS (30) |
| 1.1 | `3f5fe32` | runs/020 | SIGNOFF PASS (28 checks, `lock` not applicable in that run); `--release` PASS (30) | SIGNOFF PASS (29, `lock` not applicable); `--release` PASS (31) |
| 1.2 | `5a24e57`, release run of `aeeb461` | runs/021 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.3 | `ffc1159` | runs/023 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.4 | `e157605` | runs/025, runs/026 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.5, not signed off | `4235d13` | runs/027, runs/028 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30); project checks: clock tree and crosstalk miss | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.6, not signed off | `762ae58` | runs/029 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30); project checks: clock tree and crosstalk miss | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.7, first layout, not taken | `ec9ea5f` | runs/030 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30); project checks: clock tree misses by more than 1.6, crosstalk misses less | SIGNOFF PASS (30, `lock` passed); `--release` stopped by hand |
| 1.7, second layout, replaced | `c8275d2` | runs/031 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30); project checks: clock tree misses the 50 ps to keep, crosstalk misses, every figure at 1.5's or better | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31); the top's removal in shift 0.4 ps under the 0.2 ns floor |
| 1.7, not signed off | `5bf3457` | runs/031, runs/032 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30); project checks: clock tree misses the 50 ps to keep, crosstalk misses, every figure at 1.5's or better | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |

Each release builds from its commit with `make signoff`. In the record runs of 1.1 the locked
limits were not beside the clone, so `lock` did not run there; the `--release` runs, with the
limits beside the clone, ran and passed it at both levels. In 1.2 to 1.7 `lock` ran and passed in the
record runs and in the `--release` runs. The commits between `5a24e57` and `aeeb461` change only
the tools' notes and the specification's text. Releases 1.0 to 1.2 time with the flow platform's
Liberty 0.1.3, and 1.3 to 1.7 with the kit's 0.1.4. The first release run of 1.4 (commit
`509c80c`) failed at the partition's sign-off and was stopped; runs/025 gives its faults.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model, cases, testbench (12 sign-off runs and an extra bench run), unit benches, mutant proofs | all pass at 32 points; gate-level runs (24 at each level) pass; mutants and coverage pass at both levels; at 64 points the workload and stop-restart runs miss (below) |
| Both levels placed, routed, GDS with the hold ECO, views for the top and the hand-off | built by `make signoff` from a clean checkout |
| Whole sign-off of `vdp_partition` | **SIGNOFF PASS**, release run of `5bf3457`; again with `--release` |
| Whole sign-off of `vdp_top` | **SIGNOFF PASS**, release run of `5bf3457`; again with `--release` |
| Project checks | scan shift (4 partition chains, 22 top chains), four-state reset, flat timing (func and shift, slow and fast) on Liberty 0.1.4 and on 0.1.3, utilization and channels, IR sources and stop-restart figures pass on the release run's layouts; **clock trees** and **crosstalk** miss (below) |
| Hand-off views | `make handoff`, checked by `make handoff-checks` on the release run's layouts: the hand-off SDC alone gives the same worst paths as the project's SDC, both abstracts equal their layouts, both GDS lie inside their outlines, and the top's Liberty is within its tolerance of flat timing at three corners |

Figures name their run. "Release run" is `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit `5bf3457` (runs/032-release-1.7.rst), which rebuilt both levels, ran the sign-off command on the
partition and then the top, and ran the project's checks and the hand-off checks on the same
layouts with `make -k`. Slack
is in ns and counts every late or early check of its kind. "Bound" means the crosstalk check's
bound on the clock and reset nets (specification, section Signal integrity).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload, partition | 35.0 mW | 31.6 mW (1.6: 31.6 mW) | release run, sign-off `power` (typical corner) |
| Power, workload, top with the four partitions | 175.0 mW | 152.5 mW (1.6: 151.4 mW); the top's own cells 26.1 mW (1.6: 25.0 mW) | same |
| Setup, slow corner, func and shift | 0.1 ns or more (the release's floor) | partition +0.379 ns, top +0.623 ns (func; shift +18.524 and +1.842 ns); flat over both levels +0.379 ns (func), +1.783 ns (shift); flat on Liberty 0.1.3 +0.693 ns | release run, sign-off and flat checks |
| Top setup in func, slow | 0.25 ns | +0.623 ns (1.6: +0.274 ns), on the `spectrum_data` registers from `spectrum_ready` | release run, sign-off |
| Hold cells on the `bf_` input paths | none needed | 0; the capture registers keep +1.421 ns of setup at slow | release run, `make input-hold-report` |
| Clock-gate enables, setup at slow and hold at fast | 0.1 ns and 0 ns | flat: partition gates +1.582 and +0.336 ns, top gates +1.611 and +0.303 ns | release run, flat check |
| Hold, every corner, func and shift | 0 ns or more | partition +0.073 ns, top +0.032 ns (fast; 1.6: +0.055 and +0.081 ns); flat +0.032 ns; flat on 0.1.3 +0.054 ns | same |
| Recovery at slow and removal at fast, every reset pin class, nominal | 1.0 ns and 0.2 ns | level sign-off recovery: partition +1.389 ns, top +4.030 ns; removal: partition +0.296 ns, top +0.346 ns in func and +0.223 ns in shift (`rst_n` to `u_gate_fifo.clear_acknowledge`; 1.6: +0.288 ns); flat worst recovery +2.979 ns (partitions' `rst_n`, func), worst removal +0.352 ns (clk_apb synchronizers, func), +0.277 ns in shift | release run, sign-off and flat check |
| Recovery and removal under the bound, every reset pin class, both corners, flat and each level | 0 ns or more | recovery +1.039 ns (partition alone, slow), removal +0.145 ns (flat, shift, fast) | release run, crosstalk check |
| Setup and hold under the bound, func and shift | 0 ns or more | **missed**: flat setup -0.177 ns after the capture clock's 0.424 ns crosstalk spread, top alone -0.023 ns, hold -0.014 ns (fast); hold at slow +0.071 ns, partition alone met; each figure at 1.5's or better (1.5: -0.460, -0.534 and -0.182 ns) | same |
| Clock skew and insertion under the bound | as nominal (below) | **missed**: clk_bf skew 0.570 ns and scan_clk skew 0.568 ns; met: clk_dsp skew 0.583 ns, scan_clk insertion 2.665 ns at partition and 2.609 ns at top flops, clk_dsp insertion 2.581 ns at top flops, clk_bf and clk_apb insertion | same |
| Glitch on every clock and reset net, charge sharing or holding driver | under 20% of the supply | **missed** on 1 of 4,562 nets, the clk_bf port's wire at the top, 24.9% (1.6: 8 nets, worst 25.1%) | same |
| Setup and hold with every net bounded | figures | setup -2.822 ns (clk_dsp), hold -0.538 ns (slow) at an SRAM data input | same |
| clk_dsp skew over both levels | 0.7 ns | 0.311 ns (slow, mid arrivals) | release run, clock-tree check |
| clk_dsp insertion, partition and top flops | 5.0 ns and 3.0 ns, 50 ps kept | 2.640 ns and 2.489 ns (latest late, derated arrival, slow) | same |
| clk_bf and clk_apb skew and insertion | 0.5 ns and 2.7 ns, 50 ps kept | 0.247 and 2.023 ns, 0.043 and 1.037 ns | same |
| scan_clk in shift, skew and insertion over both levels | 0.5 ns and 2.7 ns, 50 ps kept | skew 0.391 ns; **top flops 2.652 ns and partition flops 2.679 ns, each less than 50 ps under the limit** (1.6: 0.410, 2.650 and 2.721 ns) | same |
| Stop-restart, 60 stops of clk_bf and of clk_dsp at random points in 40,000 cycles | no beat lost, repeated or wrong | 60 and 60 stops in 37,159 cycles, 1,280 records, 0 lost, 0 repeated, 0 wrong, 0 FIFO overflows; request to acknowledge at most 6 edges | sign-off bench, release run |
| Refresh of all 128 gates | 4,096 cycles or less | 2,048 cycles (4,096 at 64 points in `make bench-64` on the RTL of 1.6, which 1.7 keeps) | same |
| Partition utilization | 52% | 51.26% (the check fails above 52.0%, with no allowance) | release run, utilization check |
| Plain channels between partitions | 30 um or less | 29.76 um | release run, channel check |
| Every drawn layer inside the outline | at both levels | both GDS pass the outline check | release run, hand-off checks |
| IR drop per rail | 2% partition, 1% top, 3% together | partition 0.079% (0.945 mV), top 0.037% (0.440 mV), fed where the chip feeds each level | release run |
| Outline | 2:1 | 4,155.84 x 2,077.92 um (8.64 mm2) | flow/outline.mk, goal `die_area_um2` |
| Size | 83,000 cells planned | 144,016 logic cells over both levels (28,488 per partition, 30,064 at the top; buffers and ties aside, the sign-off's size check) | release run |
| Standard-cell area | none | partition 541,219 um2, top 950,288 um2 (1.6: 540,533 and 949,833) | release run, `make area-report` |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, clocks, resets, stops, floorplan, budgets and their derivations |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs at the block's boundary |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and the runs that cover them |
| [runs/README.rst](runs/README.rst) | the table of layout and sign-off runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the tools, their versions and which step each one runs |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD, KLayout, the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names, and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-checks, the unit benches, the mutant proofs, `signoff run --only
lock,design,bench,coverage` on both levels with the mutants at the top, the partition's flow through
global placement with the flow's own checks and the floorplan check, the equivalence proof of
that netlist and of the top's synthesized netlist, and `signoff run --early` on both levels.
Its last line counts the steps that passed and failed.

| Target | What it builds |
|---|---|
| `make place` | both levels through detailed placement |
| `make partition-gds partition-abstract` | the routed partition, its GDS and its views for the top |
| `make top-gds` | the routed top with the partitions merged |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each level, the project's checks and the hand-off views |
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, clock trees, crosstalk, utilization and channels, stop-restart figures, IR sources) |
| `make check-crosstalk` | the crosstalk bound on the clock and reset nets of both final layouts, flat and by level (about 9 min on 4 cores); `make check-crosstalk-bad-input` shows it failing on an extraction without coupling |
| `make mutant-proofs` | the proofs of the partition's surviving mutants 27, 110 and 111 (in CI); `make mutant-refutations` shows each failing on a mutation that changes the outputs |
| `make unit` | the unit benches (in CI), among them `make unit-gaps`, `make unit-settings-split` and `make unit-crossing`, each of which fails on the RTL of release 1.5 |
| `make port-timing` | the output rate at every phase, the record latency at 32 and 64 points and the first marker after each soft reset, on the RTL (outside CI, about 6 min on 3 cores) |
| `make input-hold-report` | the hold cells on the `bf_` input paths of the final top and their delay, on the sign-off's extraction |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of each mode of both levels in `build/handoff/`, from the final layouts |
| `make handoff-checks` | the hand-off SDC against the project's SDC in OpenSTA, the LEF and GDS against the layout, the top's Liberty against flat timing |
| `make handoff-figures` | the pin sides, clock insertion and budget reference registers of the hand-off views, for doc/integration.rst |
| `make pictures` | the pictures of the final top and partition in `doc/images/` |
| `make area-report` | standard-cell area by class, unit and inserting step, area with setup slack to spare, and workload power by class and by unit, from a finished build with its sign-off runs (`AREA_BUILD`, `AREA_OUT`) |
| `make check-flat-platform-liberty` | flat timing of the final layouts on the flow platform's standard-cell Liberty 0.1.3 (func and shift, slow and fast), part of `make checks` |
| `make liberty-revisions` | the two standard-cell Liberty revisions compared on the cells of a finished build (runs/022) |

`build/` may be a link to a cache folder. Every result rebuilds from the committed files.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, harnesses of the project's checks |
| `constraints/` | SDC by level and mode (func, shift) and the flow's variants |
| `flow/` | layout settings and hook scripts, by level |
| `scripts/` | the project's own checks and the outline derivation |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions for the sign-off |
| `runs/` | run table and records |
| `tools/` | everything that names the tools |

## Known weaknesses

- At 64 points, outside CI (`make bench-64`), the sign-off testbench holds records to its
  32-point figures. On commit `762ae58` the workload run fails its record latency check in 34
  records (242 cycles after the gate closed, against 145 + 1), which the 64-point bound of 241
  edges covers, and the stop-restart run in 4 records the same way and in its own check of the
  frozen time per emission (5,229 and 4,962 ns against 4,800 ns), because its stimulus checks the
  budget when it raises a request and the acknowledge can fall in the next emission; no record is
  lost there. The stop-edges run (`make bench-64 BENCH_64_RUNS=stop_edges`) loses 6 records of
  partition 3 at 59 high cycles in every 106, which is below the 64-point duty (specification,
  sections Record latency and Output rate and the spectrum_ready duty, both confirmed by `make
  port-timing`). These misses are not resolved and were seen in 1.3 to 1.5.
- The settings-in-flight run accepts each record with either the old or the new setting and
  checks one switch per partition and lane within the written emission. No port shows a gate
  start, so the exact switching gate is not checked, and a log offset or scale taken at another
  point of the partition's pipeline passes it.
- The overflow run (a 12 us stop) is outside the sign-off's twelve runs; the stop-edges run
  drives the same case against the same records with a 1.05 us stop.
- Eleven mutants stay alive in the release runs of 1.6 and 1.7 (the same in both): partition 10, 14, 31 and 106 and top 2 and 93
  repeat 1.3's survivors, which the design review (M1 to M12) argues equivalent at the ports at
  32 points; none of these arguments is a proof. Partition 27, 110 and 111 have proofs in `make
  mutant-proofs` (runs/028): 27 is equal at every port, 111 only in the cycles in which
  `result_done` makes the result ports valid, and for 110 the proof shows that no word written
  from an empty entry is read, while that no port then changes is argued. Top 107
  (`u_centroid_divider.busy` without reset, 1.5's 108) is killed by `make unit-reset-gates`, and top
  96 (the clk_bf settings copy taken without its capture condition, new with the held copies
  without reset) by `make unit-crossing`, not by the sign-off's bench.
- The sign-off's RTL check leaves register next states to 20,000 random cycles in 64 runs, not to
  a proof: 572 of 12,987 compare points of the partition and 83 of 28,805 of the top in 1.6 and 1.7 (1.5: 578
  of 12,859 and 83 of 27,219). At the top
  they are bits of `u_lane0.product` to `u_lane3.product`. At the partition they are bits of
  `u_power_log` (`imag_cross`, `real_cross`, the `*_square` registers, `moment_high`,
  `moment_low`, `moment_sum`, `power`), `u_ssb_window` (`imag_high`, `imag_low`, `real_high`,
  `real_low`, `ssb_real`), the twiddle multipliers of transform stages 0 and 1 and
  `u_window_weight` (`blackman_b`, `hamming_b`) (runs/020 lists them).
- scan_clk reaches the partition's latest register at 2.679 ns and the top's at 2.652 ns in the
  release run of 1.7, both inside the 2.7 ns limit but not by the 50 ps to keep (1.6: 2.721 and
  2.650 ns; 1.4: 2.605 ns at the partition). The partitions' latest registers depend on the top's
  feeds to their pins, which the router may take out of their way (runs/031), and the top's
  latest on the clk_bf scan chain's aim. A trial of 1.5 with the trunk rule at minimum width read
  2.624 ns at the partition but left the partition's setup at +0.066 ns (runs/028). The partition's tree may use inverters beside buffers; a buffer-only tree was 71 ps
  later in a 1.4 trial (runs/025). The tree builder's choice between inverter and buffer leaves
  moved the partition's clock power by about 1.2 mW between trial layouts.
- The beamformer stream is taken on the falling edge of clk_bf, so the timing assumes the
  beamformer's 50% duty cycle; the capture registers' setup slack (+1.421 ns at slow in 1.7) bounds how
  much shorter its high phase may be (integration notes, section Port budgets). In `shift` the
  falling-edge head of the clk_bf chain leaves `scan_in[20]` half the scan_clk period, and the
  top's shift setup fell from +12.612 ns in 1.4 to +1.646 ns in 1.5 (+1.842 ns in 1.7). The top's layouts move between builds, and the
  top's ECO steps are judged on a few layouts only: four trials of 1.7 missed hold at sign-off by
  up to 0.127 ns on paths that the hold ECO, on the layout tool's own extraction, read over its
  0.1 ns margin (runs/031). A hold miss in front of a kept scan-output
  buffer stopped the hold ECO with `RSZ-3017` in trial t7 of 1.5 and in the first build of 1.6;
  the ECO now lifts the kept cell's `dont_touch` for the insertion and sets it again (runs/029).
- The plan's per-gate estimates lie above the measured savings (3.9 mW against 5.3 mW per
  partition, 8.4 against 9.9 mW at the top) and were not corrected.
- The reset terms of the 1.4 clock gates are needed only by simulations from arbitrary start
  values; the locked testbench's RTL runs start from zero values in most runs and do not show
  them. The sign-off's gate-level runs (start state 2) and `make unit-reset-gates` do.
- The clk_bf scan chain aims 0.1 ns past its clk_dsp partners from the routed trials, not from a
  derivation, and the crossings it moves keep their hold in shift by the hold ECO alone. In 1.7
  the clk_bf registers are the top's latest in shift (2.652 ns). The top's ECO times removal on
  the layout tool's extraction, which read at least 0.077 ns more than the top's sign-off in the
  release run (`u_gate_fifo.clear_acknowledge`: no delay cell under the ECO's 0.3 ns margin,
  +0.223 ns at sign-off); its margin comes from two release runs, not from a derivation (runs/032).
- The crosstalk check's nominal sessions read the clock trees 0.21 to 0.28 ns earlier than the
  clock-tree check on the sign-off's extraction. The first layout of 1.7 was judged on the former,
  and its release run then missed scan_clk's limits (runs/030); the trials of the second ran `make
  check-clock-tree` on the sign-off's extraction as well (runs/031).
- Under the crosstalk bound on the clock and reset nets, flat setup (-0.177 ns after the 0.424 ns
  spread), the top's setup alone (-0.023 ns), hold at fast (-0.014 ns) and clk_bf and scan_clk
  skew (0.570 and 0.568 ns) miss in the release run of 1.7, and the clk_bf port's wire stays over
  the 20% glitch threshold (24.9%); each figure is at 1.5's or better (runs/031). 1.6's figures
  came from weak tree cells on long, coupled clock wires and the trunks' side coupling at two
  tracks' distance (runs/030); 1.7 takes the weak cells out of the top's tree and keeps the
  trunks' neighbours 0.7 um away. The bound leaves out
  RC corners, coupling between the levels, timing windows and inductance, the setup correction
  takes one worst spread per clock for every path, and the glitch threshold is a screen from the
  Liberty's lower slew threshold, not a measured noise margin. The sign-off does not check
  crosstalk.
- The front end counts emissions lost whole up to 255 (`lost` of the gate FIFO entry saturates).
  Past 255 lost emissions in a row the refresh count falls behind by the excess; that case was not
  simulated. `make unit-gaps` runs at 32 points only. At 64 points, emissions closer together than
  the partitions can read (a short emission followed within a few us by a full one) overflow the
  gate FIFO with or without a stop, and the gate FIFO's cover assumes, as its drain does, that each
  partition accepts the empty entries as they come (specification, section Gate FIFO cover and the
  longest stop).
- The lane takes Kz and Kx from `result_kz` and `result_kx` with the gate's first code, 53 clk_dsp
  edges after the partition's gate start at 32 points and 85 at 64, and the next gate start comes
  at least 64 (128) edges later. That margin of 11 (43) edges rests on the pipeline's fixed latency;
  no assertion checks it.
- `make unit-crossing` models a synchronizer that takes a change one edge late, not two, and a
  word read while it changes cannot show mixed bits in RTL simulation. With the restart request one
  edge late and the write pointer on time, the block comes on the edge where the cleared pointer
  would first be used, with no edge to spare. The bench names internal signals of the gate FIFO,
  the handshakes and the clock and reset block.
- The first clk_bf edge free of a clk_bf soft reset is given from `make port-timing` at the phases
  it samples (specification, section First marker after a chip reset), not from a derived bound;
  the dealer's flush during the reset can move it by a few edges.
- The hold buffers that remain were not weighed against useful skew or slower cells, and the top
  has no size recovery after routing (a trial left more registers under the hold ECO's margin);
  runs/021 gives the figures.
- The partition's own sign-off recovery at the slow corner is +1.389 ns in 1.7 (1.6: +1.356 ns,
  1.4: +1.434 ns), 0.389 ns above the 1.0 ns floor, which stays on the nominal figures beside the
  crosstalk bound; under the bound the partition alone keeps +1.039 ns.
- The flat check's table of reset classes has a class for the clk_apb power-on synchronizer,
  which resets the soft reset timers, since commit `e359ddc` (release run of 1.7: recovery
  +18.033 ns at slow, removal +0.352 ns at fast, func).
- The flat check leaves output ports to each level's sign-off, because a flat session counts the
  port budgets from a mean arrival over both levels.
- The IR figures assume a chip TopMetal2 grid of 10 um straps at 100 um per net, which the
  integration notes state; the chip's real grid is not known. A top `ir` run without the
  partition's run beside it leaves the partitions' power out without a note from the sign-off.
- The design holds about 140,000 logic cells against the planned 83,000 (runs/001 gives the
  reasons).
- The worst paths of 1.0 and 1.1 (runs/019, runs/020) name folders of the machines that ran them,
  since their builds are gone.
- Not tested: resets at other than their fixed lengths, and the first marker after the power-up
  reset and after a clk_bf soft reset.
