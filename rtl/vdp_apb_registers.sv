// APB register file and setting transfers

module vdp_apb_registers (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_por_rst_n,
  input  logic        apb_dsp_in_reset,
  input  logic        apb_bf_in_reset,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        soft_reset_dsp,
  output logic        soft_reset_bf,
  output logic        soft_reset_apb,

  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        dsp_apb_in_reset,
  output logic [1:0]  setting_window,
  output logic [5:0]  setting_scale,
  output logic [8:0]  setting_log_offset,
  output logic [15:0] setting_kz,
  output logic [15:0] setting_kx,
  input  logic [15:0] status_record_drops,
  input  logic [15:0] status_records,

  input  logic        bf_clk,
  input  logic        bf_rst_n,
  input  logic        bf_apb_in_reset,
  output logic [2:0]  setting_gate_shift,
  input  logic [15:0] status_marker_drops,
  input  logic [15:0] status_fifo_overflows
);

  // Hold each soft reset for 8 clk_apb cycles (160 ns). The other domains must see
  // the reset flag and clear their 3-stage request synchronizers while it lasts:
  // 4 cycles of the slowest receiving clock (clk_apb) plus 3 stages, rounded up.
  localparam int SOFT_RESET_CYCLES = 8;
  localparam int SOFT_COUNT_WIDTH = $clog2(SOFT_RESET_CYCLES);

  localparam logic [31:0] ID_VALUE = 32'h5644_5001;
  localparam logic [2:0] GATE_SHIFT_DEFAULT = 3'd2;
  localparam logic [2:0] GATE_SHIFT_MIN = 3'd2;
  localparam logic [2:0] GATE_SHIFT_MAX = 3'd6;
  localparam logic [1:0] WINDOW_DEFAULT = 2'd1;
  localparam logic [5:0] SCALE_DEFAULT = 6'b10_10_10;
  localparam logic [8:0] LOG_OFFSET_DEFAULT = 9'd32;
  localparam logic [15:0] KZ_DEFAULT = 16'd256;
  localparam logic [15:0] KX_DEFAULT = 16'd256;
  localparam logic [48:0] DSP_DEFAULTS = {WINDOW_DEFAULT, SCALE_DEFAULT, LOG_OFFSET_DEFAULT, KZ_DEFAULT, KX_DEFAULT};

  // register indices (byte address / 4)
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_RESET = 10'd1;
  localparam logic [9:0] INDEX_GATE_SHIFT = 10'd2;
  localparam logic [9:0] INDEX_WINDOW = 10'd3;
  localparam logic [9:0] INDEX_SCALE = 10'd4;
  localparam logic [9:0] INDEX_LOG_OFFSET = 10'd5;
  localparam logic [9:0] INDEX_KZ = 10'd6;
  localparam logic [9:0] INDEX_KX = 10'd7;
  localparam logic [9:0] INDEX_STATUS = 10'd8;
  localparam logic [9:0] INDEX_MARKER_DROPS = 10'd9;
  localparam logic [9:0] INDEX_FIFO_OVERFLOWS = 10'd10;
  localparam logic [9:0] INDEX_RECORD_DROPS = 10'd11;
  localparam logic [9:0] INDEX_RECORDS = 10'd12;

  logic        ready;
  logic        write;
  logic [9:0]  index;
  logic        aligned;
  logic [31:0] read_value;
  logic        read_error;

  logic [2:0]  gate_shift;
  logic [1:0]  window;
  logic [5:0]  scale;
  logic [8:0]  log_offset;
  logic [15:0] kz;
  logic [15:0] kx;
  logic [2:0]  written_gate_shift;

  logic        dsp_write;
  logic        bf_write;
  logic        dsp_pending;
  logic        bf_pending;
  logic [31:0] dsp_status;
  logic [31:0] bf_status;

  logic [2:0]  soft_start;
  logic [2:0]  soft_active;
  logic [SOFT_COUNT_WIDTH-1:0] soft_count [3];

  // Hold pready low while the domain is in reset, so an access waits for the end
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready = ready;
  assign index = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign write = apb_psel & apb_penable & apb_pwrite & ready;

  // clamp the gate shift at the write
  always_comb begin
    written_gate_shift = apb_pwdata[2:0];
    if (apb_pwdata[2:0] < GATE_SHIFT_MIN) begin
      written_gate_shift = GATE_SHIFT_MIN;
    end else if (apb_pwdata[2:0] > GATE_SHIFT_MAX) begin
      written_gate_shift = GATE_SHIFT_MAX;
    end
  end

  // settings registers
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      gate_shift <= GATE_SHIFT_DEFAULT;
      window <= WINDOW_DEFAULT;
      scale <= SCALE_DEFAULT;
      log_offset <= LOG_OFFSET_DEFAULT;
      kz <= KZ_DEFAULT;
      kx <= KX_DEFAULT;
    end else if (write & aligned) begin
      case (index)
        INDEX_GATE_SHIFT: gate_shift <= written_gate_shift;
        INDEX_WINDOW: window <= apb_pwdata[1:0];
        INDEX_SCALE: scale <= apb_pwdata[5:0];
        INDEX_LOG_OFFSET: log_offset <= apb_pwdata[8:0];
        INDEX_KZ: kz <= apb_pwdata[15:0];
        INDEX_KX: kx <= apb_pwdata[15:0];
        default: ;
      endcase
    end
  end

  assign bf_write = write & aligned & (index == INDEX_GATE_SHIFT);
  assign dsp_write = write & aligned & (index >= INDEX_WINDOW) & (index <= INDEX_KX);

  // read data and error, sampled in every cycle of a selected access
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (!aligned) begin
      read_error = 1'b1;
    end else begin
      case (index)
        INDEX_ID: read_value = ID_VALUE;
        INDEX_RESET: read_value = {29'd0, soft_active};
        INDEX_GATE_SHIFT: read_value = {29'd0, gate_shift};
        INDEX_WINDOW: read_value = {30'd0, window};
        INDEX_SCALE: read_value = {26'd0, scale};
        INDEX_LOG_OFFSET: read_value = {23'd0, log_offset};
        INDEX_KZ: read_value = {16'd0, kz};
        INDEX_KX: read_value = {16'd0, kx};
        INDEX_STATUS: read_value = {28'd0, apb_bf_in_reset, apb_dsp_in_reset, bf_pending, dsp_pending};
        INDEX_MARKER_DROPS: read_value = {16'd0, bf_status[31:16]};
        INDEX_FIFO_OVERFLOWS: read_value = {16'd0, bf_status[15:0]};
        INDEX_RECORD_DROPS: read_value = {16'd0, dsp_status[31:16]};
        INDEX_RECORDS: read_value = {16'd0, dsp_status[15:0]};
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      apb_pslverr <= read_error;
    end
  end

  // Time the soft resets in logic that only the pin resets, so that a clk_apb
  // soft reset runs its whole length
  assign soft_start = (write & aligned & (index == INDEX_RESET)) ? apb_pwdata[2:0] : 3'b000;

  for (genvar domain = 0; domain < 3; domain++) begin : g_soft_reset
    always_ff @(posedge apb_clk or negedge apb_por_rst_n) begin
      if (!apb_por_rst_n) begin
        soft_active[domain] <= 1'b0;
        soft_count[domain] <= '0;
      end else if (soft_start[domain]) begin
        soft_active[domain] <= 1'b1;
        soft_count[domain] <= SOFT_COUNT_WIDTH'(SOFT_RESET_CYCLES - 1);
      end else if (soft_count[domain] != '0) begin
        soft_count[domain] <= soft_count[domain] - 1'b1;
      end else begin
        soft_active[domain] <= 1'b0;
      end
    end
  end

  assign soft_reset_dsp = soft_active[0];
  assign soft_reset_bf = soft_active[1];
  assign soft_reset_apb = soft_active[2];

  // settings to clk_dsp
  vdp_handshake_sync #(
    .WIDTH            (49),
    .RESET_VALUE      (DSP_DEFAULTS),
    .SOURCE_GATE      (1'b1),
    .DESTINATION_GATE (1'b1)
  ) u_dsp_settings (
    .scan_en                   (scan_en),
    .source_clk                (apb_clk),
    .source_rst_n              (apb_rst_n),
    .source_peer_in_reset      (apb_dsp_in_reset),
    .source_update             (dsp_write),
    .source_data               ({window, scale, log_offset, kz, kx}),
    .source_pending            (dsp_pending),
    .destination_clk           (dsp_clk),
    .destination_rst_n         (dsp_rst_n),
    .destination_peer_in_reset (dsp_apb_in_reset),
    .destination_data          ({setting_window, setting_scale, setting_log_offset, setting_kz, setting_kx})
  );

  // settings to clk_bf
  vdp_handshake_sync #(
    .WIDTH       (3),
    .RESET_VALUE (GATE_SHIFT_DEFAULT)
  ) u_bf_settings (
    .scan_en                   (scan_en),
    .source_clk                (apb_clk),
    .source_rst_n              (apb_rst_n),
    .source_peer_in_reset      (apb_bf_in_reset),
    .source_update             (bf_write),
    .source_data               (gate_shift),
    .source_pending            (bf_pending),
    .destination_clk           (bf_clk),
    .destination_rst_n         (bf_rst_n),
    .destination_peer_in_reset (bf_apb_in_reset),
    .destination_data          (setting_gate_shift)
  );

  // status from clk_dsp, sent again as soon as each transfer ends
  vdp_handshake_sync #(
    .WIDTH            (32),
    .SOURCE_GATE      (1'b1),
    .DESTINATION_GATE (1'b1)
  ) u_dsp_status (
    .scan_en                   (scan_en),
    .source_clk                (dsp_clk),
    .source_rst_n              (dsp_rst_n),
    .source_peer_in_reset      (dsp_apb_in_reset),
    .source_update             (1'b1),
    .source_data               ({status_record_drops, status_records}),
    .source_pending            (),
    .destination_clk           (apb_clk),
    .destination_rst_n         (apb_rst_n),
    .destination_peer_in_reset (apb_dsp_in_reset),
    .destination_data          (dsp_status)
  );

  // status from clk_bf
  vdp_handshake_sync #(
    .WIDTH            (32),
    .SOURCE_GATE      (1'b1),
    .DESTINATION_GATE (1'b1)
  ) u_bf_status (
    .scan_en                   (scan_en),
    .source_clk                (bf_clk),
    .source_rst_n              (bf_rst_n),
    .source_peer_in_reset      (bf_apb_in_reset),
    .source_update             (1'b1),
    .source_data               ({status_marker_drops, status_fifo_overflows}),
    .source_pending            (),
    .destination_clk           (apb_clk),
    .destination_rst_n         (apb_rst_n),
    .destination_peer_in_reset (apb_bf_in_reset),
    .destination_data          (bf_status)
  );

endmodule
