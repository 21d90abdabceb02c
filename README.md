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

The routed top of the release run (commit `aa1e808`) with the four partitions, drawn by
`make pictures` from the final DEFs: cells show the placement density, the sixteen SRAMs stand in
two strips in each partition, and the clock trunks of both levels are drawn in cyan. The
partition alone is in [doc/images/vdp_partition_routed.png](doc/images/vdp_partition_routed.png).

## Status

RTL freeze was declared at commit `f8fcbec`. One change came after it, with a review finding as
its reason: the clk_dsp stop handshake takes a request only while the processing branch's input
is idle, so that the power manager needs no running-time rule between stops (commits `631d763`,
`47fc1ac` and `c667c1d`, design review T1 to T3 and H1 to H9). `FFT_POINTS` is 32, chosen from the
first synthesis count (runs/001-first-synthesis.rst).

Both levels are **signed off**. The release run of commit `aa1e808` from a clean clone ended in
SIGNOFF PASS at `vdp_partition` (29 checks) and at `vdp_top` (30 checks, DRC and LVS with the
partitions merged among them), wrote both levels' rows of `runs/signoff.csv`, and the project's
checks passed on the same layouts. `signoff/pending` is empty. `signoff run --release` then
passed on both levels as well (30 checks each, their figures compared with the recorded rows),
and the release is tagged `v1.0`. The commits after `aa1e808` change documents, records,
pictures and `runs/signoff.csv`, and the testbench and the settings case, which now catch four
mutants that the release run left alive (runs/017-mutants-after-release.rst). The RTL is unchanged.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model, cases, testbench (12 sign-off runs and an extra bench run), unit benches | all pass at 32 points; mutants and coverage pass at both levels; at 64 points two runs miss (below) |
| Both levels placed, routed, GDS with the hold ECO, views for the top and the hand-off | built by `make signoff` from a clean checkout |
| Whole sign-off of `vdp_partition` | **SIGNOFF PASS**, release run of `aa1e808`; again with `--release` |
| Whole sign-off of `vdp_top` | **SIGNOFF PASS**, release run of `aa1e808`; again with `--release` |
| Project checks | scan shift (4 partition chains, 22 top chains), four-state reset, flat timing (func and shift, slow and fast), clock trees, utilization and channels, IR sources, stop-restart figures: all pass on the release run's layouts |
| Hand-off views | `make handoff`, checked by `make handoff-checks` on the release run's layouts: the hand-off SDC alone gives the same worst paths as the project's SDC (4,677 figures), both abstracts equal their layouts inside their outlines, and the top's Liberty is within its tolerance of flat timing at three corners |

Figures name their run. "Release run" is `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit `aa1e808` (runs/014-release-run.rst), which rebuilt both levels, signed off the
partition and then the top, and ran the project's checks and the hand-off checks on the same
layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func and shift | 0 ns or more | partition +0.414 ns, top +0.630 ns (func); flat over both levels +0.161 ns | release run, sign-off and flat check |
| Hold, every corner, func and shift | 0 ns or more | partition +0.054 ns, top +0.066 ns (fast); flat +0.013 ns | same |
| Recovery and removal at every reset pin, slow and fast | 0 ns or more | flat over both levels, worst recovery +1.276 ns (partitions' `rst_n`, func, slow), worst removal +0.264 ns (clk_dsp tree, func, fast); in shift +13.815 and +0.367 ns | release run, flat check |
| clk_dsp skew over both levels | 0.7 ns | 0.275 ns (slow, mid arrivals) | release run, clock-tree check |
| clk_dsp insertion, partition and top flops | 5.0 ns and 3.0 ns | 2.994 ns and 2.974 ns (latest late, derated arrival, slow) | same |
| clk_bf and clk_apb skew and insertion | 0.5 ns and 2.7 ns | 0.097 and 1.562 ns, 0.016 and 0.861 ns | same |
| Stop-restart, 60 stops of clk_bf and of clk_dsp at random points in 40,000 cycles | no beat lost, repeated or wrong | 60 and 60 stops in 37,159 cycles, 1,280 records, 0 lost, 0 repeated, 0 wrong, 0 FIFO overflows; request to acknowledge at most 6 edges (74 with 0.9 us stops back to back, 90 allowed) | testbench runs stop_restart and stop_edges, release run |
| Refresh of all 128 gates | 4,096 cycles or less | 2,048 cycles (4,096 at 64 points) | testbench run workload, release run; `make bench-64` |
| Partition utilization | 52% | 52.54% | release run, utilization check |
| Plain channels between partitions | 30 um or less | 29.76 um | release run, channel check |
| IR drop per rail | 2% partition, 1% top, 3% together | partition 0.069% (0.825 mV), top 0.061% (0.736 mV), 0.130% together, fed where the chip feeds each level | release run |
| Outline | 2:1 | 4,155.84 x 2,077.92 um (8.64 mm2) | flow/outline.mk, goal `die_area_um2` |
| Size | 83,000 cells planned | 141,751 logic cells over both levels (28,189 per partition, 28,995 at the top) | release run |
| Power, workload | none | partition 39.9 mW, top 195.8 mW with the partitions | release run |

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

- At 64 points, outside CI (`make bench-64`), two runs miss. The stop-restart run exceeds its own
  check of the frozen time per emission (5,229 ns against 4,800 ns), because its stimulus checks
  the budget when it raises a request and the acknowledge can fall in the next emission; no
  record is lost. The stop-edges run drops 6 records of partition 3 at the stated
  `spectrum_ready` duty of 59 in 106 cycles, so the duty derived in the specification does not
  hold at 64 points. Neither is resolved.
- The settings-in-flight run accepts each record with either the old or the new setting and
  checks one switch per partition and lane within the written emission. No port shows a gate
  start, so the exact switching gate is not checked, and a log offset or scale taken at another
  point of the partition's pipeline passes it.
- The overflow run (a 12 us stop) is outside the sign-off's twelve runs; the stop-edges run
  drives the same case against the same records with a 1.05 us stop.
- The timers differ on slow edges: on one extraction of an earlier top, OpenSTA and the layout
  tool read the slowest lane read path 0.23 ns worse than the sign-off's timer (runs/013). The
  top's flow now bounds every slew to 1.0 ns, and on the release layouts the flat check passes
  with +0.161 ns at the slow corner, but the difference between the timers on one path was not
  measured again there.
- The flat check leaves output ports to each level's sign-off, because a flat session counts the
  port budgets from a mean arrival over both levels.
- The IR figures assume a chip TopMetal2 grid of 10 um straps at 100 um per net, which the
  integration notes state; the chip's real grid is not known. A top `ir` run without the
  partition's run beside it leaves the partitions' power out without a note from the sign-off.
- scan_clk arrives as late as clk_dsp in shift (about 3.2 ns by the sign-off's mean) and is held
  to the clk_dsp limits, not to the 2.7 ns of clk_bf and clk_apb.
- The design holds about 142,000 logic cells against the planned 83,000 (runs/001 gives the
  reasons).
- The release GDS of each level has the NWell and pSD of its row-end cells up to 0.27 um beyond
  its west and east edges. The rows now stop one site inside the outline and both levels' GDS pass
  the outline check (runs/016-rows-inside-outline.rst), but that build is not signed off.
- The top's latest clk_dsp register arrives 2.974 ns late on the sign-off's extraction and
  2.999 ns on the hand-off SPEF, against 3.0 ns: met, with little margin.
- Not tested: resets at other than their fixed lengths.
- Seven mutants stay alive (partition 7, 13, 28, 107, 108; top 2, 92). Six are equivalent at
  the ports at 32 points, and top 92 is hidden behind the gate FIFO's clear after a chip reset,
  by the edge counts of the specification's section First marker after a chip reset (derived,
  not proved). The design review gives the argument for each (M1 to M12).
