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

The routed top of the release run of 1.4 (commit `e157605`) with the four partitions, drawn by
`make pictures` from the final DEFs: cells show the placement density, the sixteen SRAMs stand in
two strips in each partition, and the clock trunks of both levels are drawn in cyan. The
partition alone is in [doc/images/vdp_partition_routed.png](doc/images/vdp_partition_routed.png).

## Status

Both levels are **signed off** in release 1.4, which gates register groups by their load
conditions to save power (runs/026-release-1.4.rst, trials in runs/025). The release run of commit
`e157605` from a clean clone, with the locked files beside it, ended in SIGNOFF PASS at
`vdp_partition` (29 checks) and at `vdp_top` (30 checks), `lock` passed at both, DRC and LVS with
the partitions merged among them; it wrote both levels' rows of `runs/signoff.csv`, and the
project's checks and the hand-off checks passed on the same layouts. `signoff run --release` then
passed on both levels (30 and 31 checks, their figures compared with the recorded rows). The
workload power at the typical corner is 31.5 mW per partition (target 35.0 mW; 1.3: 39.1 mW) and
150.0 mW for the top with its four partitions (target 175.0 mW; 1.3: 191.7 mW). `signoff/pending`
is empty. The commits after `e157605` add records, documents, pictures, a unit mapping of the area
report and a third module in the reset-gates unit bench; none is an input of the sign-off or of the
layouts.

RTL freeze was declared at commit `f8fcbec`. Two changes came after it. The clk_dsp stop handshake
takes a request only while the processing branch's input is idle, with a review finding as its
reason (commits `631d763`, `47fc1ac` and `c667c1d`, design review T1 to T3 and H1 to H9). Release
1.4 adds 12 clock gates to each partition and 38 to the top, each with an assertion, and opens the
new gates in front of registers with an asynchronous reset while that reset is asserted, with 1.3's
area and power report as its reason (commits `8d07dd9` and `99e7e71`, specification section Clock
gating, design review G1 to G11). `FFT_POINTS` is 32, chosen from the first synthesis count
(runs/001-first-synthesis.rst).

CI (`.ci/run` from a clean clone under `env -i` with only PATH and an empty HOME) passed
13 of 13 steps, with mutants and coverage at both levels, on commit `47bb135` in 19 min beside
the release run's checks and on commit `1c6eaea` in 19 min; the commits after `47bb135` change
documents, records and pictures only.

| Release | Code commit | Record | `vdp_partition` | `vdp_top` |
|---|---|---|---|---|
| 1.0 | `aa1e808` | runs/014, runs/019 | SIGNOFF PASS (29 checks); `--release` PASS (30) | SIGNOFF PASS (30); `--release` PASS (30) |
| 1.1 | `3f5fe32` | runs/020 | SIGNOFF PASS (28 checks, `lock` not applicable in that run); `--release` PASS (30) | SIGNOFF PASS (29, `lock` not applicable); `--release` PASS (31) |
| 1.2 | `5a24e57`, release run of `aeeb461` | runs/021 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.3 | `ffc1159` | runs/023 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.4 | `e157605` | runs/025, runs/026 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |

Each release builds from its commit with `make signoff`. In the record runs of 1.1 the locked
limits were not beside the clone, so `lock` did not run there; the `--release` runs, with the
limits beside the clone, ran and passed it at both levels. In 1.2 to 1.4 `lock` ran and passed in the
record runs and in the `--release` runs. The commits between `5a24e57` and `aeeb461` change only
the tools' notes and the specification's text. Releases 1.0 to 1.2 time with the flow platform's
Liberty 0.1.3, and 1.3 and 1.4 with the kit's 0.1.4. The first release run of 1.4 (commit
`509c80c`) failed at the partition's sign-off and was stopped; runs/025 gives its faults.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model, cases, testbench (12 sign-off runs and an extra bench run), unit benches | all pass at 32 points; gate-level runs (24 at each level) pass; mutants and coverage pass at both levels; at 64 points the workload, stop-restart and stop-edges runs miss (below) |
| Both levels placed, routed, GDS with the hold ECO, views for the top and the hand-off | built by `make signoff` from a clean checkout |
| Whole sign-off of `vdp_partition` | **SIGNOFF PASS**, release run of `e157605`; again with `--release` |
| Whole sign-off of `vdp_top` | **SIGNOFF PASS**, release run of `e157605`; again with `--release` |
| Project checks | scan shift (4 partition chains, 22 top chains), four-state reset, flat timing (func and shift, slow and fast) on Liberty 0.1.4 and on 0.1.3 with the reset trees' delays, clock trees (scan_clk in shift too), utilization and channels, IR sources, stop-restart figures: all pass on the release run's layouts |
| Hand-off views | `make handoff`, checked by `make handoff-checks` on the release run's layouts: the hand-off SDC alone gives the same worst paths as the project's SDC, both abstracts equal their layouts, both GDS lie inside their outlines, and the top's Liberty is within its tolerance of flat timing at three corners |

Figures name their run. "Release run" is `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit `e157605` (runs/026-release-1.4.rst), which rebuilt both levels, signed off the
partition and then the top, and ran the project's checks and the hand-off checks on the same
layouts. Slack is in ns and counts every late or early check of its kind.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload, partition | 35.0 mW | 31.5 mW (1.3: 39.1 mW; plan 33.8 mW) | release run, sign-off `power` (typical corner) |
| Power, workload, top with the four partitions | 175.0 mW | 150.0 mW (1.3: 191.7 mW; plan 160.7 mW); the top's own cells 23.9 mW (1.3: 35.4 mW) | same |
| Setup, slow corner, func and shift | 0.1 ns or more (the release's floor) | partition +0.391 ns, top +0.119 ns (func; shift +18.642 and +12.612 ns); flat over both levels +0.122 ns (func), +12.611 ns (shift); flat on Liberty 0.1.3 +0.325 ns | release run, sign-off and flat checks |
| Clock-gate enables, setup at slow and hold at fast | 0.1 ns and 0 ns | sign-off: partition +0.523 and +0.325 ns, top +1.392 and +0.329 ns; flat: partition gates +2.123 and +0.325 ns, top gates +1.391 and +0.329 ns | same |
| Hold, every corner, func and shift | 0 ns or more | partition +0.058 ns, top +0.084 ns (fast); flat +0.058 ns (func and shift); flat on 0.1.3 +0.087 ns | same |
| Recovery at slow and removal at fast, every reset pin class | 1.0 ns and 0.2 ns (floors for unmeasured crosstalk) | level sign-off recovery: partition +1.434 ns, top +4.704 ns; removal: partition +0.264 ns, top +0.253 ns; flat worst recovery +3.262 ns (partitions' `rst_n`, func), worst removal +0.253 ns (clk_apb, func), +0.312 ns in shift; clk_apb power-on synchronizer +18.171 and +0.341 ns | release run, sign-off and flat check |
| clk_dsp skew over both levels | 0.7 ns | 0.336 ns (slow, mid arrivals) | release run, clock-tree check |
| clk_dsp insertion, partition and top flops | 5.0 ns and 3.0 ns, 50 ps kept | 2.583 ns and 2.497 ns (latest late, derated arrival, slow), through the clock gates | same |
| clk_bf and clk_apb skew and insertion | 0.5 ns and 2.7 ns, 50 ps kept | 0.067 and 1.463 ns, 0.037 and 1.214 ns | same |
| scan_clk in shift, skew and insertion over both levels | 0.5 ns and 2.7 ns, 50 ps kept | 0.374 ns; partition flops 2.605 ns, top flops 2.519 ns (1.3: 0.452, 2.644 and 2.495 ns) | same |
| Stop-restart, 60 stops of clk_bf and of clk_dsp at random points in 40,000 cycles | no beat lost, repeated or wrong | 60 and 60 stops in 37,159 cycles, 1,280 records, 0 lost, 0 repeated, 0 wrong, 0 FIFO overflows; request to acknowledge at most 6 edges (74 with 0.9 us stops back to back, 90 allowed) | testbench runs stop_restart and stop_edges, release run |
| Refresh of all 128 gates | 4,096 cycles or less | 2,048 cycles (4,096 at 64 points) | testbench run workload, release run; `make bench-64` |
| Partition utilization | 52% | 51.05% (the check fails above 52.0%, with no allowance) | release run, utilization check |
| Plain channels between partitions | 30 um or less | 29.76 um | release run, channel check |
| Every drawn layer inside the outline | at both levels | both GDS pass the outline check | release run, hand-off checks |
| IR drop per rail | 2% partition, 1% top, 3% together | partition 0.067% (0.806 mV), top 0.051% (0.610 mV), fed where the chip feeds each level | release run |
| Outline | 2:1 | 4,155.84 x 2,077.92 um (8.64 mm2) | flow/outline.mk, goal `die_area_um2` |
| Size | 83,000 cells planned | 141,957 logic cells over both levels (28,449 per partition, 28,161 at the top; buffers and ties aside, the sign-off's size check) | release run |
| Standard-cell area | none | partition 539,027 um2, top 893,911 um2 (1.3: 536,912 and 897,868) | release run, `make area-report` |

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

It runs the reference model's self-checks, the unit benches, `signoff run --only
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
| `make checks` | the project's own checks (scan shift, four-state reset, flat timing, clock trees, utilization and channels, stop-restart figures) |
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

- At 64 points, outside CI (`make bench-64`), the workload run fails the testbench's record
  latency check in 34 records (242 cycles after the gate closed, against 145 + 1), in 1.3 as with
  the 1.4 gates before their reset terms (runs/025); this was found in 1.4, since the check came
  with 1.1 and the 64-point runs had last run on 1.0. It is not resolved, and `make bench-64` was
  not run on the release commit `e157605`. Two more runs miss. The stop-restart run exceeds its own
  check of the frozen time per emission (5,229 ns against 4,800 ns), because its stimulus checks
  the budget when it raises a request and the acknowledge can fall in the next emission; no
  record is lost. The stop-edges run drops 6 records of partition 3 at the stated
  `spectrum_ready` duty of 59 in 106 cycles, so the duty derived in the specification does not
  hold at 64 points. Neither is resolved; the stop-restart miss was seen again in 1.4.
- The settings-in-flight run accepts each record with either the old or the new setting and
  checks one switch per partition and lane within the written emission. No port shows a gate
  start, so the exact switching gate is not checked, and a log offset or scale taken at another
  point of the partition's pipeline passes it.
- The overflow run (a 12 us stop) is outside the sign-off's twelve runs; the stop-edges run
  drives the same case against the same records with a 1.05 us stop.
- Ten mutants stay alive in the release run of 1.4: partition 10, 14, 31 and 106 and top 2 and 93
  repeat 1.3's survivors, which the design review (M1 to M12) argues equivalent at the ports at
  32 points; none of these arguments is a proof. Partition 27 (`u_centroid_divider.negative`
  inverted) is new and not analysed. Partition 110 (`!head.empty` stuck at 1 in `head_write`) and
  111 (`gate_done` stuck at 1 in the result registers) are new and only reasoned equivalent
  (runs/026). Top 109 (`u_centroid_divider.busy` without reset) is killed by `make
  unit-reset-gates`, not by the sign-off's bench.
- The sign-off's RTL check leaves register next states to 20,000 random cycles in 64 runs, not to
  a proof: 575 of 12,859 compare points of the partition and 83 of 27,018 of the top in 1.4 (1.3: 588
  of 12,844 and 83 of 27,018). At the top
  they are bits of `u_lane0.product` to `u_lane3.product`. At the partition they are bits of
  `u_power_log` (`imag_cross`, `real_cross`, the `*_square` registers, `moment_high`,
  `moment_low`, `moment_sum`, `power`), `u_ssb_window` (`imag_high`, `imag_low`, `real_high`,
  `real_low`, `ssb_real`), the twiddle multipliers of transform stages 0 and 1 and
  `u_window_weight` (`blackman_b`, `hamming_b`) (runs/020 lists them).
- The partition's clock tree may use inverters beside buffers. With the 1.4 gates a buffer-only
  tree was 71 ps later in a trial (runs/025), and the release layout keeps scan_clk 95 ps under
  2.7 ns at partition flops, so the inverters stay. The tree builder's choice between inverter
  and buffer leaves moved the partition's clock power by about 1.2 mW between trial layouts.
- The top's sign-off setup is +0.119 ns in 1.4 (1.3: +0.759 ns), 19 ps above the release's floor,
  on the clk_bf paths from `bf_data` into the gate FIFO, which carry about 2.6 ns of delay cells
  from the flow's hold repair. The top's layouts move between builds: the spectrum_ready path
  read +0.853 ns in one trial and -0.040 ns in the next, before the top's ECO upsized a weak hold
  buffer on it; that ECO step is judged on one layout only (runs/025, runs/026).
- The plan's per-gate estimates lie above the measured savings (3.9 mW against 5.3 mW per
  partition, 8.4 against 9.9 mW at the top) and were not corrected.
- The reset terms of the 1.4 clock gates are needed only by simulations from arbitrary start
  values; the locked testbench's RTL runs start from zero values in most runs and do not show
  them. The sign-off's gate-level runs (start state 2) and `make unit-reset-gates` do.
- The clk_bf scan chain aims 0.1 ns past its clk_dsp partners from the routed trials, not from a
  derivation, and the crossings it moves keep their hold in shift by the hold ECO alone.
- The reset trees are kept from repair, and the layout tool warned of coupling onto one long
  reset net of a trial tree. The sign-off does not check crosstalk, and none was measured.
- The hold buffers that remain were not weighed against useful skew or slower cells, and the top
  has no size recovery after routing (a trial left more registers under the hold ECO's margin);
  runs/021 gives the figures.
- The partition's own sign-off recovery at the slow corner is +1.434 ns in 1.4 (1.3: +1.347 ns, 1.2: +1.474 ns), above
  the 1.0 ns kept for the unmeasured crosstalk on the reset nets but with less to spare, since the
  reset tree gave recovery for the removal that Liberty 0.1.4's faster early paths took away.
- The flat check's table of reset classes has a class for the clk_apb power-on synchronizer,
  which resets the soft reset timers, since commit `e359ddc` (release run of 1.4: recovery
  +18.171 ns, removal +0.341 ns). The clk_apb synchronizer's own second stage (+0.253 ns of
  removal at fast in 1.4) shows only in the per-clock line.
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
