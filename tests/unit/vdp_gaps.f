rtl/vdp_pkg.sv
rtl/vdp_sync.sv
rtl/vdp_handshake_sync.sv
rtl/vdp_apb_registers.sv
rtl/vdp_bf_frontend.sv
rtl/vdp_clock_gate.sv
rtl/vdp_clock_mux.sv
rtl/vdp_reset_sync.sv
rtl/vdp_clock_reset.sv
rtl/vdp_dealer.sv
rtl/vdp_dealer_stage.sv
rtl/vdp_gate_fifo.sv
rtl/vdp_lane_buffer.sv
rtl/vdp_lane.sv
rtl/vdp_output_queue.sv
rtl/vdp_centroid_divider.sv
rtl/vdp_sram_512x64.sv
rtl/vdp_corner_bank.sv
rtl/vdp_corner_turn.sv
rtl/vdp_gate_tags.sv
rtl/vdp_power_log.sv
rtl/vdp_read_sequencer.sv
rtl/vdp_ssb_window.sv
rtl/vdp_fft_scale.sv
rtl/vdp_pulse_delay.sv
rtl/vdp_fft_stage_radix2.sv
rtl/vdp_twiddle_table.sv
rtl/vdp_twiddle_multiplier.sv
rtl/vdp_fft_stage_radix4.sv
rtl/vdp_transform.sv
rtl/vdp_cosine_table.sv
rtl/vdp_window_weight.sv
rtl/vdp_partition.sv
rtl/vdp_record_counters.sv
rtl/vdp_top.sv
tests/unit/vdp_kit_cells.sv
tests/unit/vdp_gaps_tb.sv
