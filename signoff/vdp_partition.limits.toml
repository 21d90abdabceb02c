# Nushagak-VDP partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

# Functional clock
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift clock on the clk_dsp port
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline fixed at RTL freeze: 1016.64 x 1697.22 um, 52% utilization of the rows that the SRAMs leave
[[goal]]
figure = "die_area_um2"
min = 1725461
max = 1725462
