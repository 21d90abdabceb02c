// Gate FIFO, clk_bf to clk_dsp

module vdp_gate_fifo
  import vdp_pkg::*;
(
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [ENTRY_WIDTH-1:0] write_entry,
  output logic                   write_full,
  output logic                   write_restart,
  input  logic                   write_restart_request,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read,
  output logic                   read_valid,
  output logic                   read_empty,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  output logic                   read_restart
);

  localparam int DEPTH = GATE_FIFO_DEPTH;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [ENTRY_WIDTH-1:0]   storage [DEPTH];
  logic [DEPTH-1:0]         row_enable;
  logic [DEPTH-1:0]         row_clk;

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic                     clear_request_seen;
  logic                     clear_acknowledge;
  logic                     accept;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic                     clear_request;
  logic                     clear_acknowledge_seen;
  logic                     read_blocked;

  // write side

  // Clear the write pointer on a clk_dsp reset. The reset reaches this side as a
  // request that stays until acknowledged, so a stopped clk_bf still sees it.
  vdp_sync u_clear_request_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (clear_request),
    .q     (clear_request_seen)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      clear_acknowledge <= 1'b0;
    end else begin
      clear_acknowledge <= clear_request_seen;
    end
  end

  assign write_restart = clear_request_seen | clear_acknowledge;

  // Give the pointer one stage more than the reset indicators, so they block it first
  vdp_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_full = write_gray == {~read_gray_seen[POINTER_WIDTH-1 -: 2], read_gray_seen[POINTER_WIDTH-3:0]};
  assign accept = write & ~write_full & ~write_restart;
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (clear_request_seen) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Write each row through its own clock gate instead of an enable mux per bit
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign row_enable[row] = accept & (write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(row));

    vdp_clock_gate u_row_gate (
      .clk       (write_clk),
      .enable    (row_enable[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk[row])
    );

    logic [ENTRY_WIDTH-1:0] word;

    // Leave the words without a reset. The read side can still take a word on the first clk_dsp
    // edges after a clk_bf reset, until read_restart blocks it, so a reset must never change one.
    always_ff @(posedge row_clk[row]) begin
      word <= write_entry;
    end

    assign storage[row] = word;
  end

  // read side

  // Hold the clear request from a clk_dsp reset until the write side has answered
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge_seen) begin
      clear_request <= 1'b0;
    end
  end

  vdp_sync u_clear_acknowledge_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (clear_acknowledge),
    .q     (clear_acknowledge_seen)
  );

  // restart request of the front end after a clk_bf reset
  vdp_sync u_restart_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_restart_request),
    .q     (read_restart)
  );

  vdp_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // A clk_bf reset drops the old entries: the read pointer follows the cleared write pointer
  assign read_blocked = read_restart | clear_request | clear_acknowledge_seen;
  assign read_valid = ~read_blocked & (read_gray != write_gray_seen);
  // Empty as the read side sees it; entries written in the last few clk_dsp cycles are not yet
  // counted (the pointer synchronizer), which the stop handshake's bound allows for
  assign read_empty = read_gray == write_gray_seen;
  assign read_entry = storage[read_binary[ADDRESS_WIDTH-1:0]];
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_blocked) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read & read_valid) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
