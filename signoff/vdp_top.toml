include = ["signoff/vdp_top.limits.toml", "signoff/vdp_top.sources.toml"]
design = "designs/vdp_top.json"
patience = 3

[vars]
run = "main"
results = "build/flow/vdp_top/$run/results/ihp-sg13g2/vdp_top/eco"
partition = "build/flow/vdp_partition/$run/results/ihp-sg13g2/vdp_partition"
views = "$partition/abstract"

[files]
synth = "build/flow/vdp_top/$run/synth/vdp_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Corners
# Every corner reads the kit's own standard-cell Liberty, revision 0.1.4, in place of the flow
# platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vdp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdp_top_shift.sdc"]

# Port budgets
# Chain ends in func stay low, but keep 40% of their own clock's period outside.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 40.0]

# Corner-turn banks inside the partitions, and the hardened partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "vdp_partition"
lef = "$views/vdp_partition.lef"
gds = "$partition/base/6_final.gds"
lib = { slow = "$views/vdp_partition_slow.lib", typical = "$views/vdp_partition_typ.lib", fast = "$views/vdp_partition_fast.lib" }

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted at once and released by each domain's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, and the tester releases rst_n while scan_clk is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["pm_stop_req"]
reason = "the power manager's request, on its own clock"

# Crossings between clk_bf and clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_gate_fifo.write_gray", "u_gate_fifo.read_gray"]
reason = "Gray pointers of the gate FIFO, each into a three-stage synchronizer on the other side's clock; a reset that clears one in a single step is blocked on the other side by the two-stage restart or clear request before the cleared value arrives"

[[crossing]]
scheme = "qualified"
from = ["u_gate_fifo.g_row[*].word"]
reason = "gate FIFO entries without a reset, changed only by a write; the dealer reads one only after the synchronized write pointer shows it written, and a clk_bf reset leaves it unchanged until read_restart has blocked the reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_gate_fifo.clear_request", "u_gate_fifo.clear_acknowledge"]
reason = "request and acknowledge that clear one side of the gate FIFO after the other side's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bf_frontend.restart_request", "u_dealer.restart_acknowledge"]
reason = "restart request, a level held after a clk_bf reset, and the dealer's acknowledge once the partitions are flushed"

# Crossings between clk_apb and the processing clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.u_*.request", "u_apb_registers.u_*.acknowledge"]
reason = "four-phase request and acknowledge of each held copy of the settings and status"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.u_*.held"]
reason = "held copies without a reset, changed only at the start of a transfer, which waits until the previous acknowledge is seen low; captured only while the synchronized request is high, so a source reset leaves the copy under capture unchanged"

[[crossing]]
scheme = "reset"
from = ["u_apb_registers.soft_active"]
reason = "soft reset terms of the raw resets, asserted at once and released by each domain's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.dsp_running", "u_clock_reset.bf_running", "u_clock_reset.apb_running"]
reason = "each domain's out-of-reset flag, set one edge after its reset ends, into the other domains' flag synchronizers"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the APB map is wider than 16 bits, so the upper write data bits reach no flop"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains of each domain are stitched by location after global placement"

# Settings written while gates are in flight, a thirteenth run beside the bench's twelve
[[extra_bench]]
top = "vdp_tb"
files = ["tb/vdp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=settings_in_flight +seed=13"]
