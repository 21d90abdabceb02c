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

The routed top of the release run of 1.3 (commit `ffc1159`) with the four partitions, drawn by
`make pictures` from the final DEFs: cells show the placement density, the sixteen SRAMs stand in
two strips in each partition, and the clock trunks of both levels are drawn in cyan. The
partition alone is in [doc/images/vdp_partition_routed.png](doc/images/vdp_partition_routed.png).

## Status

Release 1.4, which gates register groups by their load conditions to save power, is **in
progress and not signed off**. The gating plan (specification, section Clock gating), its review
(design review G1 to G11), the gated RTL (12 new gates in each partition, 38 at the top, each with
an assertion) and the partition's clock tree with the gates fed from its trunk are committed. CI
(`.ci/run` from a clean clone under `env -i` with an empty HOME) passes on commits `a7530ef` and
`e268b73`: 12 steps, with mutants and coverage at both levels, in 18 and 19 min beside trial builds;
the commits after `e268b73` change documents and records only.
A trial build of both levels as committed (g25, commit `e268b73`, in the working folder, runs/025)
meets both power targets, 33.0 mW per partition against 35.0 mW and 155.7 mW for the top with its
partitions against 175.0 mW. Its sign-off timing, clock, parasitics and power items pass at both
levels (setup +0.395 and +0.409 ns, hold +0.039 and +0.051 ns), and the flat clock-tree check
keeps every clock at least 50 ps under its limits (scan_clk 2.590 ns at partition flops, 2.471 ns
at top flops, skew 0.334 ns). No `make signoff` of the gated design has run. Until a release run of
1.4 passes, the signed-off design is 1.3, and every figure in the tables below is 1.3's release
run unless a row says otherwise.

RTL freeze was declared at commit `f8fcbec`. One change came after it, with a review finding as
its reason: the clk_dsp stop handshake takes a request only while the processing branch's input
is idle, so that the power manager needs no running-time rule between stops (commits `631d763`,
`47fc1ac` and `c667c1d`, design review T1 to T3 and H1 to H9). `FFT_POINTS` is 32, chosen from the
first synthesis count (runs/001-first-synthesis.rst).

Both levels are **signed off** in release 1.3, which closes the block on the kit's own
standard-cell Liberty (revision 0.1.4) in every step and brings scan_clk within the 2.7 ns of
insertion and 0.5 ns of skew that every clock but clk_dsp must meet, with the RTL, testbench,
outline, channels, pins and power grid of 1.2 (runs/023-release-1.3.rst). The release run of
commit `ffc1159` from a clean clone, with the locked files beside it, ended in SIGNOFF PASS at
`vdp_partition` and at `vdp_top` (`lock` passed at both; DRC and LVS with the partitions merged
among them), wrote both levels' rows of `runs/signoff.csv`, and the project's checks (with the
scan_clk limits and the flat check on the flow platform's Liberty 0.1.3) and the hand-off checks
passed on the same layouts. `signoff run --release` then passed on both levels (30 and 31 checks,
their figures compared with the recorded rows). A repeat of the release run from a clean clone
of `ffc1159` wrote the same `runs/signoff.csv` and gave the same check figures (runs/023).
`signoff/pending` is empty. The commits after
`ffc1159` add records, documents, pictures and one class name of the area report only.

| Release | Code commit | Record | `vdp_partition` | `vdp_top` |
|---|---|---|---|---|
| 1.0 | `aa1e808` | runs/014, runs/019 | SIGNOFF PASS (29 checks); `--release` PASS (30) | SIGNOFF PASS (30); `--release` PASS (30) |
| 1.1 | `3f5fe32` | runs/020 | SIGNOFF PASS (28 checks, `lock` not applicable in that run); `--release` PASS (30) | SIGNOFF PASS (29, `lock` not applicable); `--release` PASS (31) |
| 1.2 | `5a24e57`, release run of `aeeb461` | runs/021 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |
| 1.3 | `ffc1159` | runs/023 | SIGNOFF PASS (29 checks, `lock` passed); `--release` PASS (30) | SIGNOFF PASS (30, `lock` passed); `--release` PASS (31) |

Each release builds from its commit with `make signoff`. In the record runs of 1.1 the locked
limits were not beside the clone, so `lock` did not run there; the `--release` runs, with the
limits beside the clone, ran and passed it at both levels. In 1.2 and 1.3 `lock` ran and passed in the
record runs and in the `--release` runs. The commits between `5a24e57` and `aeeb461` change only
the tools' notes and the specification's text. Releases 1.0 to 1.2 time with the flow platform's
Liberty 0.1.3 and 1.3 with the kit's 0.1.4.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model, cases, testbench (12 sign-off runs and an extra bench run), unit benches | all pass at 32 points; mutants and coverage pass at both levels; at 64 points the workload, stop-restart and stop-edges runs miss (below) |
| Both levels placed, routed, GDS with the hold ECO, views for the top and the hand-off | built by `make signoff` from a clean checkout |
| Whole sign-off of `vdp_partition` | **SIGNOFF PASS**, release run of `ffc1159`; again with `--release` |
| Whole sign-off of `vdp_top` | **SIGNOFF PASS**, release run of `ffc1159`; again with `--release` |
| Project checks | scan shift (4 partition chains, 22 top chains), four-state reset, flat timing (func and shift, slow and fast) on Liberty 0.1.4 and on 0.1.3 with the reset trees' delays, clock trees (scan_clk in shift too), utilization and channels, IR sources, stop-restart figures: all pass on the release run's layouts |
| Hand-off views | `make handoff`, checked by `make handoff-checks` on the release run's layouts: the hand-off SDC alone gives the same worst paths as the project's SDC, both abstracts equal their layouts, both GDS lie inside their outlines, and the top's Liberty is within its tolerance of flat timing at three corners |

Figures name their run. "Release run" is `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit `ffc1159` (runs/023-release-1.3.rst), which rebuilt both levels, signed off the
partition and then the top, and ran the project's checks and the hand-off checks on the same
layouts. Slack is in ns and counts every late or early check of its kind.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func and shift | 0.1 ns or more (the release's floor) | partition +0.364 ns, top +0.759 ns (func; shift +18.448 and +13.158 ns); flat over both levels +0.364 ns (func), +13.043 ns (shift); flat on Liberty 0.1.3 +0.760 ns | release run, sign-off and flat checks |
| Hold, every corner, func and shift | 0 ns or more | partition +0.078 ns, top +0.084 ns (fast); flat +0.078 ns (func and shift); flat on 0.1.3 +0.105 ns | same |
| Recovery at slow and removal at fast, every reset pin class | 1.0 ns and 0.2 ns (floors for unmeasured crosstalk) | level sign-off recovery: partition +1.347 ns, top +4.245 ns; removal: partition +0.263 ns, top +0.252 ns; flat worst recovery +2.900 ns (partitions' `rst_n`, func), worst removal +0.255 ns (clk_apb, func), +0.318 ns in shift | release run, sign-off and flat check |
| clk_dsp reset, source to farthest pin | none | partition `rst_n` 2.09 ns, top synchronizer 2.91 ns (slow) | release run, flat check |
| clk_dsp skew over both levels | 0.7 ns | 0.303 ns (slow, mid arrivals) | release run, clock-tree check |
| clk_dsp insertion, partition and top flops | 5.0 ns and 3.0 ns, 50 ps kept | 2.606 ns and 2.457 ns (latest late, derated arrival, slow) | same |
| clk_bf and clk_apb skew and insertion | 0.5 ns and 2.7 ns, 50 ps kept | 0.064 and 1.514 ns, 0.023 and 0.857 ns | same |
| scan_clk in shift, skew and insertion over both levels | 0.5 ns and 2.7 ns, 50 ps kept | 0.452 ns; partition flops 2.644 ns, top flops 2.495 ns (1.2: 0.828, 3.458 and 3.302 ns) | same |
| Stop-restart, 60 stops of clk_bf and of clk_dsp at random points in 40,000 cycles | no beat lost, repeated or wrong | 60 and 60 stops in 37,159 cycles, 1,280 records, 0 lost, 0 repeated, 0 wrong, 0 FIFO overflows; request to acknowledge at most 6 edges (74 with 0.9 us stops back to back, 90 allowed) | testbench runs stop_restart and stop_edges, release run |
| Refresh of all 128 gates | 4,096 cycles or less | 2,048 cycles (4,096 at 64 points) | testbench run workload, release run; `make bench-64` |
| Partition utilization | 52% | 50.85% (the check fails above 52.0%, with no allowance) | release run, utilization check |
| Plain channels between partitions | 30 um or less | 29.76 um | release run, channel check |
| Every drawn layer inside the outline | at both levels | both GDS pass the outline check | release run, hand-off checks |
| IR drop per rail | 2% partition, 1% top, 3% together | partition 0.066% (0.797 mV), top 0.058% (0.693 mV), fed where the chip feeds each level | release run |
| Outline | 2:1 | 4,155.84 x 2,077.92 um (8.64 mm2) | flow/outline.mk, goal `die_area_um2` |
| Size | 83,000 cells planned | 141,751 logic cells over both levels (28,189 per partition, 28,995 at the top) | release run |
| Standard-cell area | none | partition 536,912 um2, top 897,868 um2 (1.2: 530,803 and 895,033) | release run, `make area-report` |
| Power, workload, partition | 35.0 mW (release 1.4) | 39.1 mW (1.2: 36.3 mW on 0.1.3, 37.0 mW on 0.1.4); 1.4 trial g25, not signed off: 33.0 mW | release run; trial g25 (runs/025) |
| Power, workload, top with the four partitions | 175.0 mW (release 1.4) | 191.7 mW (1.2: 180.1 mW on 0.1.3, 183.1 mW on 0.1.4); 1.4 trial g25, not signed off: 155.7 mW (the top's own 23.8 mW and four partitions, summed by hand) | release run; trial g25 |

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
| `make area-report` | standard-cell area by class, unit and inserting step, area with setup slack to spare, and workload power by class, from a finished build with its sign-off runs (`AREA_BUILD`, `AREA_OUT`) |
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
  the 1.4 gates (runs/025); this was found in 1.4, since the check came with 1.1 and the 64-point
  runs had last run on 1.0. It is not resolved. Two more runs miss. The stop-restart run exceeds its own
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
- Seven mutants stay alive: partition 7, 13, 28, 107 and 108, top 2 and 92. The design review
  (M1 to M12) argues each equivalent at the ports at 32 points (top 92 after a chip reset, from
  the derived edges); none of these arguments is a proof, and 107 and 108 were not run at 64
  points.
- The sign-off's RTL check leaves register next states to 20,000 random cycles in 64 runs, not to
  a proof: 588 of 12,844 compare points of the partition and 83 of 27,018 of the top in 1.3. At the top
  they are bits of `u_lane0.product` to `u_lane3.product`. At the partition they are bits of
  `u_power_log` (`imag_cross`, `real_cross`, the `*_square` registers, `moment_high`,
  `moment_low`, `moment_sum`, `power`), `u_ssb_window` (`imag_high`, `imag_low`, `real_high`,
  `real_low`, `ssb_real`), the twiddle multipliers of transform stages 0 and 1 and
  `u_window_weight` (`blackman_b`, `hamming_b`) (runs/020 lists them).
- The partition's scan_clk insertion keeps 56 ps under 2.7 ns, 6 ps more than the 50 ps asked for,
  and trials of other layout settings spread by about 0.1 ns. The tree that reaches it may use
  inverters beside buffers and costs 1.9 mW of clock power per partition (runs/023). With the 1.4
  gates a buffer-only tree was 71 ps later than one with inverters (runs/025), so the inverters
  stay.
- Release 1.4 is open: its figures come from trial layouts in the working folder (runs/025), not
  from a release run. The partition's latest registers are gated groups whose flops spread over
  the partition, 0.8 to 0.9 ns below their gates; with four feed buffers scan_clk keeps 60 ps
  under its limit there, against 3 ps with three. The partition's 1.3 mW rise from trial g21 to
  g25 was not traced. Of `make checks`, the flat timing, clock trees, utilization (51.13%),
  channels, scan shift and the netlists' four-state reset have passed on trial g25; the IR sources,
  stop-restart figures, the flat check on Liberty 0.1.3, `make handoff-checks`, `make bench-64`,
  the sign-off's RTL check, DRC and LVS have not run on a gated layout, and the integration notes still give 1.3's
  clock insertion at the partition's pins.
- The clk_bf scan chain aims 0.1 ns past its clk_dsp partners from the routed trials, not from a
  derivation, and the crossings it moves keep their hold in shift by the hold ECO alone.
- The reset trees are kept from repair, and the layout tool warned of coupling onto one long
  reset net of a trial tree. The sign-off does not check crosstalk, and none was measured.
- The hold buffers that remain were not weighed against useful skew or slower cells, and the top
  has no size recovery after routing (a trial left more registers under the hold ECO's margin);
  runs/021 gives the figures.
- The partition's own sign-off recovery at the slow corner is +1.347 ns (1.2: +1.474 ns), above
  the 1.0 ns kept for the unmeasured crosstalk on the reset nets but with less to spare, since the
  reset tree gave recovery for the removal that Liberty 0.1.4's faster early paths took away.
- The flat check's table of reset classes has a class for the clk_apb power-on synchronizer,
  which resets the soft reset timers, since commit `e359ddc`; it has run on trial layouts only
  (removal +0.296 ns at fast in trial g17). In the 1.3 release run its worst removal (+0.255 ns)
  showed only in the per-clock line.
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
