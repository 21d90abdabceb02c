rtl/vdp_pkg.sv
tests/unit/vdp_crossing_sync.sv
rtl/vdp_reset_sync.sv
rtl/vdp_clock_mux.sv
rtl/vdp_clock_gate.sv
rtl/vdp_clock_reset.sv
rtl/vdp_handshake_sync.sv
rtl/vdp_bf_frontend.sv
rtl/vdp_gate_fifo.sv
rtl/vdp_dealer.sv
rtl/vdp_dealer_stage.sv
tests/unit/vdp_kit_cells.sv
tests/unit/vdp_crossing_tb.sv
