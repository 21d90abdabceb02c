rtl/vdp_pkg.sv
rtl/vdp_sync.sv
rtl/vdp_clock_gate.sv
rtl/vdp_handshake_sync.sv
rtl/vdp_record_counters.sv
rtl/vdp_centroid_divider.sv
tests/unit/vdp_kit_cells.sv
tests/unit/vdp_reset_gates_tb.sv
