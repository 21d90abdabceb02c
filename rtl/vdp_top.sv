// Vector Doppler processor top level

module vdp_top
  import vdp_pkg::*;
(
  input  logic        clk_dsp,
  input  logic        clk_bf,
  input  logic        clk_apb,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [21:0] scan_in,
  output logic [21:0] scan_out,

  input  logic        bf_valid,
  input  logic        bf_emission,
  input  logic        bf_gate,
  input  logic [63:0] bf_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        spectrum_valid,
  output logic        spectrum_first,
  output logic        spectrum_last,
  output logic [63:0] spectrum_data,
  input  logic        spectrum_ready,

  input  logic        pm_stop_req,
  output logic        pm_stop_ack
);

  // clocks and resets
  logic dsp_clk;
  logic processing_clk;
  logic bf_clk;
  logic apb_clk;
  logic dsp_rst_n;
  logic bf_rst_n;
  logic apb_rst_n;
  logic apb_por_rst_n;
  logic apb_dsp_in_reset;
  logic apb_bf_in_reset;
  logic dsp_apb_in_reset;
  logic dsp_bf_in_reset;
  logic bf_apb_in_reset;
  logic soft_reset_dsp;
  logic soft_reset_bf;
  logic soft_reset_apb;
  logic freeze;

  // front end and gate FIFO
  logic                   fifo_write;
  logic [ENTRY_WIDTH-1:0] fifo_write_entry;
  logic                   fifo_full;
  logic                   fifo_restart;
  logic                   restart_request;
  logic                   restart_acknowledge;
  logic                   fifo_read;
  logic                   fifo_valid;
  logic                   fifo_empty;
  logic                   dealer_idle;
  logic [ENTRY_WIDTH-1:0] fifo_read_entry;
  logic                   restart_seen;
  logic [15:0]            marker_drops;
  logic [15:0]            fifo_overflows;

  // dealer stages
  logic [PARTITIONS-1:0]                 stage_load;
  logic [PARTITIONS-1:0][FILL_WIDTH-1:0] stage_fill;
  logic [63:0]                           stage_data;
  logic                                  stage_flush;
  logic [PARTITIONS-1:0]                 stage_accepted;
  logic [PARTITIONS-1:0]                 stage_flush_done;

  // settings
  logic [2:0]  setting_gate_shift;
  logic [1:0]  setting_window;
  logic [5:0]  setting_scale;
  logic [8:0]  setting_log_offset;
  logic [15:0] setting_kz;
  logic [15:0] setting_kx;
  logic [15:0] record_drops;
  logic [15:0] records;

  // partitions to lanes
  logic        sample_valid [PARTITIONS];
  logic [63:0] sample_data [PARTITIONS];
  logic        sample_empty [PARTITIONS];
  logic        sample_ready [PARTITIONS];
  logic        sample_flush [PARTITIONS];
  logic        sample_flush_done [PARTITIONS];
  logic        result_valid [PARTITIONS];
  logic        result_first [PARTITIONS];
  logic        result_sideband [PARTITIONS];
  logic [5:0]  result_bin [PARTITIONS];
  logic [7:0]  result_code [PARTITIONS];
  logic [15:0] result_kz [PARTITIONS];
  logic [15:0] result_kx [PARTITIONS];
  logic        result_done [PARTITIONS];
  logic [4:0]  result_gate [PARTITIONS];
  logic [7:0]  result_emission [PARTITIONS];
  logic [6:0]  result_history [PARTITIONS];
  logic [9:0]  result_centroid_plus [PARTITIONS];
  logic [9:0]  result_centroid_minus [PARTITIONS];
  logic [1:0]  result_zero [PARTITIONS];

  // lanes to output queue
  logic [PARTITIONS-1:0]    lane_record_ready;
  logic [PARTITIONS-1:0]    lane_record_read;
  logic [PARTITIONS-1:0]    lane_beat_valid;
  logic [PARTITIONS-1:0]    lane_beat_first;
  logic [PARTITIONS-1:0]    lane_beat_last;
  logic [64*PARTITIONS-1:0] lane_beat_data;
  logic [PARTITIONS-1:0]    record_dropped;
  logic                     record_sent;

  // Leave the top chains to the stitch, which connects them after placement
  assign scan_out[21:16] = '0;

  // clocks and resets
  vdp_clock_reset u_clock_reset (
    .clk_dsp          (clk_dsp),
    .clk_bf           (clk_bf),
    .clk_apb          (clk_apb),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .soft_reset_dsp   (soft_reset_dsp),
    .soft_reset_bf    (soft_reset_bf),
    .soft_reset_apb   (soft_reset_apb),
    .freeze           (freeze),
    .dsp_clk          (dsp_clk),
    .processing_clk   (processing_clk),
    .bf_clk           (bf_clk),
    .apb_clk          (apb_clk),
    .dsp_rst_n        (dsp_rst_n),
    .bf_rst_n         (bf_rst_n),
    .apb_rst_n        (apb_rst_n),
    .apb_por_rst_n    (apb_por_rst_n),
    .apb_dsp_in_reset (apb_dsp_in_reset),
    .apb_bf_in_reset  (apb_bf_in_reset),
    .dsp_apb_in_reset (dsp_apb_in_reset),
    .dsp_bf_in_reset  (dsp_bf_in_reset),
    .bf_apb_in_reset  (bf_apb_in_reset)
  );

  // beamformer front end
  vdp_bf_frontend u_bf_frontend (
    .clk                 (bf_clk),
    .rst_n               (bf_rst_n),
    .bf_valid            (bf_valid),
    .bf_emission         (bf_emission),
    .bf_gate             (bf_gate),
    .bf_data             (bf_data),
    .setting_gate_shift  (setting_gate_shift),
    .fifo_write          (fifo_write),
    .fifo_entry          (fifo_write_entry),
    .fifo_full           (fifo_full),
    .fifo_restart        (fifo_restart),
    .restart_request     (restart_request),
    .restart_acknowledge (restart_acknowledge),
    .marker_drops        (marker_drops),
    .fifo_overflows      (fifo_overflows)
  );

  // gate FIFO
  vdp_gate_fifo u_gate_fifo (
    .write_clk             (bf_clk),
    .write_rst_n           (bf_rst_n),
    .scan_en               (scan_en),
    .write                 (fifo_write),
    .write_entry           (fifo_write_entry),
    .write_full            (fifo_full),
    .write_restart         (fifo_restart),
    .write_restart_request (restart_request),
    .read_clk              (processing_clk),
    .read_rst_n            (dsp_rst_n),
    .read                  (fifo_read),
    .read_valid            (fifo_valid),
    .read_empty            (fifo_empty),
    .read_entry            (fifo_read_entry),
    .read_restart          (restart_seen)
  );

  // dealer
  vdp_dealer u_dealer (
    .clk                 (processing_clk),
    .rst_n               (dsp_rst_n),
    .scan_en             (scan_en),
    .fifo_valid          (fifo_valid),
    .fifo_entry          (fifo_read_entry),
    .fifo_read           (fifo_read),
    .restart_seen        (restart_seen),
    .bf_in_reset         (dsp_bf_in_reset),
    .restart_acknowledge (restart_acknowledge),
    .idle                (dealer_idle),
    .stage_load          (stage_load),
    .stage_fill          (stage_fill),
    .stage_data          (stage_data),
    .stage_flush         (stage_flush),
    .stage_accepted      (stage_accepted),
    .stage_flush_done    (stage_flush_done)
  );

  // partition 0
  vdp_dealer_stage u_dealer_stage0 (
    .clk               (processing_clk),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .load              (stage_load[0]),
    .load_fill         (stage_fill[0]),
    .load_data         (stage_data),
    .flush             (stage_flush),
    .accepted          (stage_accepted[0]),
    .flush_done        (stage_flush_done[0]),
    .sample_valid      (sample_valid[0]),
    .sample_data       (sample_data[0]),
    .sample_empty      (sample_empty[0]),
    .sample_ready      (sample_ready[0]),
    .sample_flush      (sample_flush[0]),
    .sample_flush_done (sample_flush_done[0])
  );

  vdp_partition u_partition0 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[3:0]),
    .scan_out              (scan_out[3:0]),
    .sample_valid          (sample_valid[0]),
    .sample_ready          (sample_ready[0]),
    .sample_data           (sample_data[0]),
    .sample_empty          (sample_empty[0]),
    .sample_flush          (sample_flush[0]),
    .sample_flush_done     (sample_flush_done[0]),
    .config_window         (setting_window),
    .config_scale          (setting_scale),
    .config_log_offset     (setting_log_offset),
    .config_kz             (setting_kz),
    .config_kx             (setting_kx),
    .result_valid          (result_valid[0]),
    .result_first          (result_first[0]),
    .result_sideband       (result_sideband[0]),
    .result_bin            (result_bin[0]),
    .result_code           (result_code[0]),
    .result_kz             (result_kz[0]),
    .result_kx             (result_kx[0]),
    .result_done           (result_done[0]),
    .result_gate           (result_gate[0]),
    .result_emission       (result_emission[0]),
    .result_history        (result_history[0]),
    .result_centroid_plus  (result_centroid_plus[0]),
    .result_centroid_minus (result_centroid_minus[0]),
    .result_zero           (result_zero[0])
  );

  vdp_lane u_lane0 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .scan_en               (scan_en),
    .partition             (2'd0),
    .result_valid          (result_valid[0]),
    .result_first          (result_first[0]),
    .result_sideband       (result_sideband[0]),
    .result_bin            (result_bin[0]),
    .result_code           (result_code[0]),
    .result_kz             (result_kz[0]),
    .result_kx             (result_kx[0]),
    .result_done           (result_done[0]),
    .result_gate           (result_gate[0]),
    .result_emission       (result_emission[0]),
    .result_history        (result_history[0]),
    .result_centroid_plus  (result_centroid_plus[0]),
    .result_centroid_minus (result_centroid_minus[0]),
    .result_zero           (result_zero[0]),
    .record_ready          (lane_record_ready[0]),
    .record_read           (lane_record_read[0]),
    .beat_valid            (lane_beat_valid[0]),
    .beat_first            (lane_beat_first[0]),
    .beat_last             (lane_beat_last[0]),
    .beat_data             (lane_beat_data[63:0]),
    .record_dropped        (record_dropped[0])
  );

  // partition 1
  vdp_dealer_stage u_dealer_stage1 (
    .clk               (processing_clk),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .load              (stage_load[1]),
    .load_fill         (stage_fill[1]),
    .load_data         (stage_data),
    .flush             (stage_flush),
    .accepted          (stage_accepted[1]),
    .flush_done        (stage_flush_done[1]),
    .sample_valid      (sample_valid[1]),
    .sample_data       (sample_data[1]),
    .sample_empty      (sample_empty[1]),
    .sample_ready      (sample_ready[1]),
    .sample_flush      (sample_flush[1]),
    .sample_flush_done (sample_flush_done[1])
  );

  vdp_partition u_partition1 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4]),
    .sample_valid          (sample_valid[1]),
    .sample_ready          (sample_ready[1]),
    .sample_data           (sample_data[1]),
    .sample_empty          (sample_empty[1]),
    .sample_flush          (sample_flush[1]),
    .sample_flush_done     (sample_flush_done[1]),
    .config_window         (setting_window),
    .config_scale          (setting_scale),
    .config_log_offset     (setting_log_offset),
    .config_kz             (setting_kz),
    .config_kx             (setting_kx),
    .result_valid          (result_valid[1]),
    .result_first          (result_first[1]),
    .result_sideband       (result_sideband[1]),
    .result_bin            (result_bin[1]),
    .result_code           (result_code[1]),
    .result_kz             (result_kz[1]),
    .result_kx             (result_kx[1]),
    .result_done           (result_done[1]),
    .result_gate           (result_gate[1]),
    .result_emission       (result_emission[1]),
    .result_history        (result_history[1]),
    .result_centroid_plus  (result_centroid_plus[1]),
    .result_centroid_minus (result_centroid_minus[1]),
    .result_zero           (result_zero[1])
  );

  vdp_lane u_lane1 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .scan_en               (scan_en),
    .partition             (2'd1),
    .result_valid          (result_valid[1]),
    .result_first          (result_first[1]),
    .result_sideband       (result_sideband[1]),
    .result_bin            (result_bin[1]),
    .result_code           (result_code[1]),
    .result_kz             (result_kz[1]),
    .result_kx             (result_kx[1]),
    .result_done           (result_done[1]),
    .result_gate           (result_gate[1]),
    .result_emission       (result_emission[1]),
    .result_history        (result_history[1]),
    .result_centroid_plus  (result_centroid_plus[1]),
    .result_centroid_minus (result_centroid_minus[1]),
    .result_zero           (result_zero[1]),
    .record_ready          (lane_record_ready[1]),
    .record_read           (lane_record_read[1]),
    .beat_valid            (lane_beat_valid[1]),
    .beat_first            (lane_beat_first[1]),
    .beat_last             (lane_beat_last[1]),
    .beat_data             (lane_beat_data[127:64]),
    .record_dropped        (record_dropped[1])
  );

  // partition 2
  vdp_dealer_stage u_dealer_stage2 (
    .clk               (processing_clk),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .load              (stage_load[2]),
    .load_fill         (stage_fill[2]),
    .load_data         (stage_data),
    .flush             (stage_flush),
    .accepted          (stage_accepted[2]),
    .flush_done        (stage_flush_done[2]),
    .sample_valid      (sample_valid[2]),
    .sample_data       (sample_data[2]),
    .sample_empty      (sample_empty[2]),
    .sample_ready      (sample_ready[2]),
    .sample_flush      (sample_flush[2]),
    .sample_flush_done (sample_flush_done[2])
  );

  vdp_partition u_partition2 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8]),
    .sample_valid          (sample_valid[2]),
    .sample_ready          (sample_ready[2]),
    .sample_data           (sample_data[2]),
    .sample_empty          (sample_empty[2]),
    .sample_flush          (sample_flush[2]),
    .sample_flush_done     (sample_flush_done[2]),
    .config_window         (setting_window),
    .config_scale          (setting_scale),
    .config_log_offset     (setting_log_offset),
    .config_kz             (setting_kz),
    .config_kx             (setting_kx),
    .result_valid          (result_valid[2]),
    .result_first          (result_first[2]),
    .result_sideband       (result_sideband[2]),
    .result_bin            (result_bin[2]),
    .result_code           (result_code[2]),
    .result_kz             (result_kz[2]),
    .result_kx             (result_kx[2]),
    .result_done           (result_done[2]),
    .result_gate           (result_gate[2]),
    .result_emission       (result_emission[2]),
    .result_history        (result_history[2]),
    .result_centroid_plus  (result_centroid_plus[2]),
    .result_centroid_minus (result_centroid_minus[2]),
    .result_zero           (result_zero[2])
  );

  vdp_lane u_lane2 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .scan_en               (scan_en),
    .partition             (2'd2),
    .result_valid          (result_valid[2]),
    .result_first          (result_first[2]),
    .result_sideband       (result_sideband[2]),
    .result_bin            (result_bin[2]),
    .result_code           (result_code[2]),
    .result_kz             (result_kz[2]),
    .result_kx             (result_kx[2]),
    .result_done           (result_done[2]),
    .result_gate           (result_gate[2]),
    .result_emission       (result_emission[2]),
    .result_history        (result_history[2]),
    .result_centroid_plus  (result_centroid_plus[2]),
    .result_centroid_minus (result_centroid_minus[2]),
    .result_zero           (result_zero[2]),
    .record_ready          (lane_record_ready[2]),
    .record_read           (lane_record_read[2]),
    .beat_valid            (lane_beat_valid[2]),
    .beat_first            (lane_beat_first[2]),
    .beat_last             (lane_beat_last[2]),
    .beat_data             (lane_beat_data[191:128]),
    .record_dropped        (record_dropped[2])
  );

  // partition 3
  vdp_dealer_stage u_dealer_stage3 (
    .clk               (processing_clk),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .load              (stage_load[3]),
    .load_fill         (stage_fill[3]),
    .load_data         (stage_data),
    .flush             (stage_flush),
    .accepted          (stage_accepted[3]),
    .flush_done        (stage_flush_done[3]),
    .sample_valid      (sample_valid[3]),
    .sample_data       (sample_data[3]),
    .sample_empty      (sample_empty[3]),
    .sample_ready      (sample_ready[3]),
    .sample_flush      (sample_flush[3]),
    .sample_flush_done (sample_flush_done[3])
  );

  vdp_partition u_partition3 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12]),
    .sample_valid          (sample_valid[3]),
    .sample_ready          (sample_ready[3]),
    .sample_data           (sample_data[3]),
    .sample_empty          (sample_empty[3]),
    .sample_flush          (sample_flush[3]),
    .sample_flush_done     (sample_flush_done[3]),
    .config_window         (setting_window),
    .config_scale          (setting_scale),
    .config_log_offset     (setting_log_offset),
    .config_kz             (setting_kz),
    .config_kx             (setting_kx),
    .result_valid          (result_valid[3]),
    .result_first          (result_first[3]),
    .result_sideband       (result_sideband[3]),
    .result_bin            (result_bin[3]),
    .result_code           (result_code[3]),
    .result_kz             (result_kz[3]),
    .result_kx             (result_kx[3]),
    .result_done           (result_done[3]),
    .result_gate           (result_gate[3]),
    .result_emission       (result_emission[3]),
    .result_history        (result_history[3]),
    .result_centroid_plus  (result_centroid_plus[3]),
    .result_centroid_minus (result_centroid_minus[3]),
    .result_zero           (result_zero[3])
  );

  vdp_lane u_lane3 (
    .clk_dsp               (processing_clk),
    .rst_n                 (dsp_rst_n),
    .scan_en               (scan_en),
    .partition             (2'd3),
    .result_valid          (result_valid[3]),
    .result_first          (result_first[3]),
    .result_sideband       (result_sideband[3]),
    .result_bin            (result_bin[3]),
    .result_code           (result_code[3]),
    .result_kz             (result_kz[3]),
    .result_kx             (result_kx[3]),
    .result_done           (result_done[3]),
    .result_gate           (result_gate[3]),
    .result_emission       (result_emission[3]),
    .result_history        (result_history[3]),
    .result_centroid_plus  (result_centroid_plus[3]),
    .result_centroid_minus (result_centroid_minus[3]),
    .result_zero           (result_zero[3]),
    .record_ready          (lane_record_ready[3]),
    .record_read           (lane_record_read[3]),
    .beat_valid            (lane_beat_valid[3]),
    .beat_first            (lane_beat_first[3]),
    .beat_last             (lane_beat_last[3]),
    .beat_data             (lane_beat_data[255:192]),
    .record_dropped        (record_dropped[3])
  );

  // output queue and stop handshake
  vdp_output_queue u_output_queue (
    .clk_dsp           (dsp_clk),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .lane_record_ready (lane_record_ready),
    .lane_record_read  (lane_record_read),
    .lane_beat_valid   (lane_beat_valid),
    .lane_beat_first   (lane_beat_first),
    .lane_beat_last    (lane_beat_last),
    .lane_beat_data    (lane_beat_data),
    .spectrum_valid    (spectrum_valid),
    .spectrum_first    (spectrum_first),
    .spectrum_last     (spectrum_last),
    .spectrum_data     (spectrum_data),
    .spectrum_ready    (spectrum_ready),
    .pm_stop_req       (pm_stop_req),
    .pm_stop_ack       (pm_stop_ack),
    .input_idle        (fifo_empty & dealer_idle),
    .freeze            (freeze),
    .record_sent       (record_sent)
  );

  // status counters
  vdp_record_counters u_record_counters (
    .processing_clk (processing_clk),
    .dsp_clk        (dsp_clk),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .record_dropped (record_dropped),
    .record_sent    (record_sent),
    .record_drops   (record_drops),
    .records        (records)
  );

  // register file
  vdp_apb_registers u_apb_registers (
    .apb_clk               (apb_clk),
    .scan_en               (scan_en),
    .apb_rst_n             (apb_rst_n),
    .apb_por_rst_n         (apb_por_rst_n),
    .apb_dsp_in_reset      (apb_dsp_in_reset),
    .apb_bf_in_reset       (apb_bf_in_reset),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .soft_reset_dsp        (soft_reset_dsp),
    .soft_reset_bf         (soft_reset_bf),
    .soft_reset_apb        (soft_reset_apb),
    .dsp_clk               (dsp_clk),
    .dsp_rst_n             (dsp_rst_n),
    .dsp_apb_in_reset      (dsp_apb_in_reset),
    .setting_window        (setting_window),
    .setting_scale         (setting_scale),
    .setting_log_offset    (setting_log_offset),
    .setting_kz            (setting_kz),
    .setting_kx            (setting_kx),
    .status_record_drops   (record_drops),
    .status_records        (records),
    .bf_clk                (bf_clk),
    .bf_rst_n              (bf_rst_n),
    .bf_apb_in_reset       (bf_apb_in_reset),
    .setting_gate_shift    (setting_gate_shift),
    .status_marker_drops   (marker_drops),
    .status_fifo_overflows (fifo_overflows)
  );

endmodule
