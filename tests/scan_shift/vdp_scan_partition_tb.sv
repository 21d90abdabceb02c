// Scan shift of the partition netlist

`timescale 1ns/1ps

module vdp_scan_partition_tb;

  logic       scan_clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  vdp_scan_shifter #(.CHAINS(4)) u_shifter (
    .scan_clock (scan_clock),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Drive clk_dsp with the scan clock, as the top's root mux does in shift
  vdp_partition dut (
    .clk_dsp               (scan_clock),
    .rst_n                 (1'b1),
    .test_mode             (1'b1),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .sample_valid          (1'b0),
    .sample_ready          (),
    .sample_data           (64'd0),
    .sample_empty          (1'b0),
    .sample_flush          (1'b0),
    .sample_flush_done     (),
    .config_window         (2'd0),
    .config_scale          (6'd0),
    .config_log_offset     (9'd0),
    .config_kz             (16'd0),
    .config_kx             (16'd0),
    .result_valid          (),
    .result_first          (),
    .result_sideband       (),
    .result_bin            (),
    .result_code           (),
    .result_kz             (),
    .result_kx             (),
    .result_done           (),
    .result_gate           (),
    .result_emission       (),
    .result_history        (),
    .result_centroid_plus  (),
    .result_centroid_minus (),
    .result_zero           ()
  );

endmodule
