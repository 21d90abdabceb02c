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

The routed top of run 32 (commit `1cb63c4`, on the previous outline) with the four partitions merged, drawn from its GDS.
The sixteen SRAMs stand in two strips in each partition, and the top's logic fills the strip along
the north edge. `make pictures` draws the final levels from their DEFs, with the cells for the
placement density, the SRAMs and the clock trunk of both levels, into this file and
doc/images/vdp_partition_routed.png.

## Status

RTL freeze is declared at commit `f8fcbec`, the last change to `rtl/`. After it, an RTL change
needs a reason from a report, a review or a failing test, named in its commit message.
`FFT_POINTS` is 32, chosen from the first synthesis count (runs/001-first-synthesis.rst).

The block is **not signed off**. The partition's whole sign-off run of `e7caedc` ended in SIGNOFF
PASS. The top's whole run of the same commit had passed 26 of its checks, slack 45 of 45 among
them, and was still in DRC and LVS when this README was written; the earlier whole run of
`6ce88f0` passed the top's DRC and LVS and missed only shift hold, which the flow change and the
hold ECO stage since then close (runs/012). The top's record row is not written yet. The open
items stand in `signoff/pending`.

| Item | State |
|---|---|
| Specification, interface, review table, integration notes | written (doc/) |
| Reference model, cases, testbench (12 runs), unit benches | all pass; mutants and coverage pass at both levels |
| Both levels placed, routed, GDS, views for the top and the hand-off | built by make from a clean checkout |
| Whole sign-off of `vdp_partition` | **SIGNOFF PASS**, 29 checks, whole run of `e7caedc` |
| Whole sign-off of `vdp_top` | run of `e7caedc`: 26 checks passed (all but DRC, LVS, levels and record, which had not finished); run of `6ce88f0`: DRC and LVS passed, slack failed on shift hold, since closed |
| Project checks | scan shift (4 partition chains, 22 top chains), four-state reset, utilization and channels pass; flat timing and the clock-tree figures by late arrival are open (below) |

Figures name their run. "Whole run" is the whole sign-off of commit `e7caedc` from a clean
clone (`make top-gds partition-abstract`, then `signoff run` on each level); "run 6ce88f0" is the
earlier whole run of that commit, whose project checks are quoted where the later run has none.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func and shift | 0 ns or more | partition +0.327 ns, top +0.077 (func), +0.398 (shift) ns | whole run |
| Hold, every corner, func and shift | 0 ns or more | partition +0.024 ns (fast), top +0.042 (func, fast), shift met (45 of 45 slack items) ns | whole run |
| Recovery and removal at every reset pin, both corners | 0 ns or more | met at each level alone (sign-off slack); flat over both levels: func met, shift recovery -1.178 ns at a `u_partition3` reset pin | whole run; flat timing, run 6ce88f0 |
| clk_dsp skew over both levels | 0.7 ns | 0.444 ns (slow, mid arrivals) | clock-tree check, top run 32 |
| clk_dsp insertion, partition and top flops | 5.0 ns and 3.0 ns | 2.91 to 3.04 ns and 2.60 to 2.88 ns by mid arrival; the top's late derated arrival reads up to 3.06 ns | same |
| clk_bf and clk_apb skew and insertion | 0.5 ns and 2.7 ns | 0.081 and 1.27 ns, 0.016 and 0.73 ns | same |
| Stop-restart, 60 stops of clk_bf and of clk_dsp in 40,000 cycles | no beat lost, repeated or wrong | 60 and 60 stops in 37,279 cycles, 1,280 records, 0 lost, 0 repeated, 0 wrong, 0 FIFO overflows | testbench run test=stop_restart, whole run |
| Refresh of all 128 gates | 4,096 cycles or less | 2,048 cycles | testbench run test=workload, whole run |
| Partition utilization | 52% | 52.40% | utilization check, run 6ce88f0 |
| Plain channels between partitions | 30 um or less | 29.76 um | channel check, run 6ce88f0 |
| IR drop per rail | 2% partition, 1% top | partition 0.064%, top 0.054% (fed over every pin shape, no bump map) | whole run 6ce88f0 |
| Outline | 2:1 | 4,155.84 x 2,077.92 um (8.64 mm2) | flow/outline.mk |
| Size | 83,000 cells planned | 141,810 logic cells over both levels (28,189 per partition, 29,054 at the top) | whole run 6ce88f0 |
| Power, workload | none | partition 39.7 mW, top 195.0 mW with the partitions | whole run 6ce88f0 |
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

- Flat timing over both levels misses shift recovery by 1.178 ns at a `u_partition3` reset pin
  and func hold by 0.017 ns at a partition SRAM input (layout of `6ce88f0`), and was not run again
  on the top's hold ECO.
- The top's clk_dsp insertion meets 3.0 ns by mid arrival but reads 3.06 ns by the late, derated
  arrival; the sign-off's own clock latency figure for the top's registers is 3.23 ns.
- IR drop is computed with the supplies fed over every pin shape, not from a bump map, so it
  shows little.
- The top's own LEF obstruction reaches 0.22 um below the die, from its south-edge rails.
- The design holds 141,810 logic cells against the planned 83,000 (runs/001 gives the reasons).
- Not tested: a setting changed while a gate is in flight, resets at other than their fixed
  lengths, the 0.8 us running time between stops and the `spectrum_ready` duty at their edges,
  and 64 points in the top-level testbench.
