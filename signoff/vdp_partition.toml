include = ["signoff/vdp_partition.limits.toml", "signoff/vdp_partition.sources.toml"]
design = "designs/vdp_partition.json"

[vars]
run = "main"
results = "build/flow/vdp_partition/$run/results/ihp-sg13g2/vdp_partition/base"

[files]
synth = "build/flow/vdp_partition/$run/synth/vdp_partition.v"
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
sdc = ["constraints/vdp_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdp_partition_shift.sdc"]

# Port budgets
# Inputs from the dealer's register stage beside the north edge keep 40% of the period outside.
[[timing.port]]
name = ["sample_valid", "sample_data", "sample_empty", "sample_flush", "config_*"]
modes = ["func"]
input_ns = [0.0, 3.333]

# Outputs to the lanes and the dealer, and the chain ends, keep 50% outside.
[[timing.port]]
name = ["sample_ready", "sample_flush_done", "result_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 4.167]

# The reset from the top's clk_dsp synchronizer keeps 50% outside.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.167]

# Every port in scan shift keeps 40% of the scan period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Corner-turn banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the four chains are stitched by location after global placement"

# Coverage exclusions
# At 32 points the window reads the cosine table at 2n and 4n only, so no odd entry is addressed.
[[coverage.exclude]]
module = "vdp_cosine_table"
text = ["6'd1: value", "6'd3: value", "6'd5: value", "6'd7: value", "6'd9: value", "6'd11: value", "6'd13: value", "6'd15: value", "6'd17: value", "6'd19: value", "6'd21: value", "6'd23: value", "6'd25: value", "6'd27: value", "6'd29: value", "6'd31: value", "6'd33: value", "6'd35: value", "6'd37: value", "6'd39: value", "6'd41: value", "6'd43: value", "6'd45: value", "6'd47: value", "6'd49: value", "6'd51: value", "6'd53: value", "6'd55: value", "6'd57: value", "6'd59: value", "6'd61: value", "6'd63: value"]
reason = "at 32 points the window addresses the 64-entry cosine table at even positions only"

# A stage looks its factor up at the output position plus a quarter block, so no position below
# a quarter block is addressed; those entries are W(0) fill written by the generator.
[[coverage.exclude]]
module = "vdp_twiddle_table"
text = ["6'd1: {cosine_part", "6'd2: {cosine_part", "6'd3: {cosine_part", "6'd4: {cosine_part", "6'd5: {cosine_part", "6'd6: {cosine_part", "6'd7: {cosine_part"]
reason = "the look-up position is the output position plus a quarter block, so positions below a quarter block are never addressed"

[[coverage.exclude]]
module = "vdp_centroid_divider"
text = ["final_quotient[9]"]
reason = "at 32 points the signed bin index is at most 16 in magnitude, so the quotient of 16 Skp / Sp stays below 512"

[[coverage.exclude]]
module = "vdp_window_weight"
text = ["selected < 18'sd0"]
reason = "the lowest weight of every window is the Blackman weight at n = 0, which is exactly 13763 - 16384 + 2621 = 0"
