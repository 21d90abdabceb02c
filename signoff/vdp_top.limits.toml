# Nushagak-VDP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Functional clocks
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_bf"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Beamformer stream, timed from the forwarded clock's pin
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
against = "pin"

# APB3 control port
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Spectrum output to the frame-store controller
[[timing.port]]
name = ["spectrum_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Refresh of all 128 gates at full load
[[goal]]
figure = "bench_refresh_cycles"
max = 4096

# Outline fixed at RTL freeze: 4155.84 x 2077.92 um, 2:1, from the partitions at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 8635502
max = 8635504
