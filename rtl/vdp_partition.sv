// Doppler partition

module vdp_partition
  import vdp_pkg::*;
(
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
  output logic [4:0]  result_gate,
  output logic [7:0]  result_emission,
  output logic [6:0]  result_history,
  output logic [9:0]  result_centroid_plus,
  output logic [9:0]  result_centroid_minus,
  output logic [1:0]  result_zero
);

  // Leave the chains to the scan insertion, which connects them after placement
  assign scan_out = 4'b0000;

  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_in};

  // Corner-turn buffer and read sequencer
  logic [12:0]         done_count;
  logic                flush_apply;
  logic                commit_valid;
  logic [4:0]          commit_gate;
  logic                commit_empty;
  logic                read_enable;
  logic [1:0]          read_bank;
  logic [8:0]          read_address;
  logic                read_first;
  logic                read_pass;
  logic [FFT_BITS-1:0] read_index;
  logic [1:0]          read_window;
  logic                gate_start;
  logic [4:0]          gate_number;
  logic [7:0]          gate_emission;
  logic [6:0]          gate_history;
  logic [14:0]         gate_config;
  logic [FFT_BITS-1:0] weight_index;
  logic [1:0]          weight_window;
  logic                entry_first;
  logic                entry_pass;
  logic [63:0]         entry_data;

  vdp_read_sequencer u_read_sequencer (
    .clk_dsp           (clk_dsp),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .commit_valid      (commit_valid),
    .commit_gate       (commit_gate),
    .commit_empty      (commit_empty),
    .sample_flush      (sample_flush),
    .done_count        (done_count),
    .flush_apply       (flush_apply),
    .flush_done        (sample_flush_done),
    .config_window     (config_window),
    .config_scale      (config_scale),
    .config_log_offset (config_log_offset),
    .config_kz         (config_kz),
    .config_kx         (config_kx),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_first        (read_first),
    .read_pass         (read_pass),
    .read_index        (read_index),
    .read_window       (read_window),
    .gate_start        (gate_start),
    .gate_number       (gate_number),
    .gate_emission     (gate_emission),
    .gate_history      (gate_history),
    .gate_config       (gate_config),
    .gate_kz           (result_kz),
    .gate_kx           (result_kx)
  );

  vdp_corner_turn u_corner_turn (
    .clk_dsp       (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_ready  (sample_ready),
    .sample_data   (sample_data),
    .sample_empty  (sample_empty),
    .sample_flush  (sample_flush),
    .done_count    (done_count),
    .flush_apply   (flush_apply),
    .flush_done    (sample_flush_done),
    .commit_valid  (commit_valid),
    .commit_gate   (commit_gate),
    .commit_empty  (commit_empty),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_first    (read_first),
    .read_pass     (read_pass),
    .read_index    (read_index),
    .read_window   (read_window),
    .weight_index  (weight_index),
    .weight_window (weight_window),
    .entry_first   (entry_first),
    .entry_pass    (entry_pass),
    .entry_data    (entry_data)
  );

  // Sidebands and window
  logic [14:0]        weight;
  logic               sample_first;
  logic signed [17:0] sample_real;
  logic signed [17:0] sample_imag;

  vdp_window_weight u_window_weight (
    .clk_dsp (clk_dsp),
    .rst_n   (rst_n),
    .index   (weight_index),
    .window  (weight_window),
    .weight  (weight)
  );

  vdp_ssb_window u_ssb_window (
    .clk_dsp      (clk_dsp),
    .rst_n        (rst_n),
    .entry_first  (entry_first),
    .entry_pass   (entry_pass),
    .entry_data   (entry_data),
    .weight       (weight),
    .sample_first (sample_first),
    .sample_real  (sample_real),
    .sample_imag  (sample_imag)
  );

  // Transform
  logic               spectrum_first;
  logic signed [17:0] spectrum_real;
  logic signed [17:0] spectrum_imag;
  // Only the log offset of the settings is read past the transform
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]        spectrum_config;
  /* verilator lint_on UNUSEDSIGNAL */

  vdp_transform u_transform (
    .clk_dsp    (clk_dsp),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_first   (sample_first),
    .in_real    (sample_real),
    .in_imag    (sample_imag),
    .in_config  (gate_config),
    .out_first  (spectrum_first),
    .out_real   (spectrum_real),
    .out_imag   (spectrum_imag),
    .out_config (spectrum_config)
  );

  // Power, log codes and sums
  logic               sums_done;
  logic               sums_sideband;
  logic [41:0]        power_sum;
  logic signed [47:0] moment_sum;

  vdp_power_log u_power_log (
    .clk_dsp         (clk_dsp),
    .rst_n           (rst_n),
    .in_first        (spectrum_first),
    .in_real         (spectrum_real),
    .in_imag         (spectrum_imag),
    .log_offset      (spectrum_config[14:6]),
    .result_valid    (result_valid),
    .result_first    (result_first),
    .result_sideband (result_sideband),
    .result_bin      (result_bin),
    .result_code     (result_code),
    .sums_done       (sums_done),
    .sums_sideband   (sums_sideband),
    .power_sum       (power_sum),
    .moment_sum      (moment_sum)
  );

  // Centroids
  logic               centroid_done;
  logic               centroid_sideband;
  logic signed [9:0]  centroid;
  logic               centroid_zero;

  vdp_centroid_divider u_centroid_divider (
    .clk_dsp        (clk_dsp),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (sums_done),
    .start_sideband (sums_sideband),
    .power_sum      (power_sum),
    .moment_sum     (moment_sum),
    .done           (centroid_done),
    .done_sideband  (centroid_sideband),
    .centroid       (centroid),
    .zero           (centroid_zero)
  );

  // Pair each gate's centroids with the tags taken at its start
  logic        gate_done;
  logic [19:0] head_tag;
  logic [9:0]  centroid_plus_q;
  logic        zero_plus_q;

  assign gate_done = centroid_done && centroid_sideband;

  vdp_gate_tags u_gate_tags (
    .clk_dsp  (clk_dsp),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (gate_start),
    .push_tag ({gate_number, gate_emission, gate_history}),
    .pop      (gate_done),
    .head_tag (head_tag)
  );

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= gate_done;
    end
  end

  // Clock the centroid and result registers only with a centroid
  logic result_enable;
  logic result_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign result_enable = centroid_done || !rst_n;

  vdp_clock_gate u_result_gate (
    .clk       (clk_dsp),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_plus_q <= '0;
      zero_plus_q <= 1'b0;
      result_gate <= '0;
      result_emission <= '0;
      result_history <= '0;
      result_centroid_plus <= '0;
      result_centroid_minus <= '0;
      result_zero <= '0;
    end else begin
      if (centroid_done && !centroid_sideband) begin
        centroid_plus_q <= centroid;
        zero_plus_q <= centroid_zero;
      end
      if (gate_done) begin
        {result_gate, result_emission, result_history} <= head_tag;
        result_centroid_plus <= centroid_plus_q;
        result_centroid_minus <= centroid;
        result_zero <= {centroid_zero, zero_plus_q};
      end
    end
  end

  result_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) centroid_done |-> result_enable)
    else $error("vdp_partition: a centroid found the result clock gate closed");

endmodule
