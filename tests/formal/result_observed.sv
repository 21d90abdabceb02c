// Partition ports as the lanes read them

// The lanes take the gate's tags, centroids and zero flags only with result_done, so these ports
// are compared only in that cycle. Every other port is compared in every cycle.
module vdp_partition_observed (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [63:0] sample_data,
  input  logic        sample_empty,
  input  logic        sample_flush,
  output logic        sample_flush_done,
  input  logic [1:0]  config_window,
  input  logic [5:0]  config_scale,
  input  logic [8:0]  config_log_offset,
  input  logic [15:0] config_kz,
  input  logic [15:0] config_kx,
  output logic        result_valid,
  output logic        result_first,
  output logic        result_sideband,
  output logic [5:0]  result_bin,
  output logic [7:0]  result_code,
  output logic [15:0] result_kz,
  output logic [15:0] result_kx,
  output logic        result_done,
  output logic [41:0] result_tags
);

  logic [4:0] result_gate;
  logic [7:0] result_emission;
  logic [6:0] result_history;
  logic [9:0] result_centroid_plus;
  logic [9:0] result_centroid_minus;
  logic [1:0] result_zero;

  vdp_partition u_partition (
    .clk_dsp               (clk_dsp),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .sample_valid          (sample_valid),
    .sample_ready          (sample_ready),
    .sample_data           (sample_data),
    .sample_empty          (sample_empty),
    .sample_flush          (sample_flush),
    .sample_flush_done     (sample_flush_done),
    .config_window         (config_window),
    .config_scale          (config_scale),
    .config_log_offset     (config_log_offset),
    .config_kz             (config_kz),
    .config_kx             (config_kx),
    .result_valid          (result_valid),
    .result_first          (result_first),
    .result_sideband       (result_sideband),
    .result_bin            (result_bin),
    .result_code           (result_code),
    .result_kz             (result_kz),
    .result_kx             (result_kx),
    .result_done           (result_done),
    .result_gate           (result_gate),
    .result_emission       (result_emission),
    .result_history        (result_history),
    .result_centroid_plus  (result_centroid_plus),
    .result_centroid_minus (result_centroid_minus),
    .result_zero           (result_zero)
  );

  // Show the tags only with result_done
  assign result_tags = result_done ? {result_gate, result_emission, result_history, result_centroid_plus,
                                      result_centroid_minus, result_zero} : 42'd0;

endmodule
