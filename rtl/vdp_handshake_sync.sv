// Held-copy transfer between clocks

module vdp_handshake_sync #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit SOURCE_GATE = 1'b0,
  parameter bit DESTINATION_GATE = 1'b0
) (
  input  logic             scan_en,
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_peer_in_reset,
  input  logic             source_update,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_pending,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_peer_in_reset,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held;
  logic pending;
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic peer_in_reset_last;
  logic peer_reset_end;
  logic start;
  logic capture;

  // source side

  // Hold the acknowledge as seen until the destination shows a real low, so a
  // source reset never starts a transfer on top of one the destination still answers
  vdp_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // detect the end of the destination reset
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      peer_in_reset_last <= 1'b1;
    end else begin
      peer_in_reset_last <= source_peer_in_reset;
    end
  end

  assign peer_reset_end = peer_in_reset_last & ~source_peer_in_reset;
  assign start = pending & ~request & ~acknowledge_seen & ~source_peer_in_reset;

  // pending, a set in the same cycle wins
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      pending <= 1'b1;
    end else if (source_update | peer_reset_end) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // report a setting as pending until the destination has answered
  assign source_pending = pending | request;

  // capture the held copy at the start of a transfer
  logic held_clk;

  if (SOURCE_GATE) begin : g_held_gate
    logic held_enable;

    assign held_enable = start;

    vdp_clock_gate u_held_gate (
      .clk       (source_clk),
      .enable    (held_enable),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    held_gated: assert property (@(posedge source_clk) disable iff (!source_rst_n) start |-> held_enable)
      else $error("vdp_handshake_sync: a transfer start found the held copy's clock gate closed");
  end else begin : g_held_clock
    assign held_clk = source_clk;
  end

  // Leave the held copy without a reset. The destination can still capture it on its first edges
  // after a source reset, until the reset flag blocks the capture, so a reset must never change it.
  always_ff @(posedge held_clk) begin
    if (start) begin
      held <= source_data;
    end
  end

  // four-phase request
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_peer_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // destination side

  // The request takes one stage more than the source reset flag, so the flag
  // blocks a request that the source reset has cut short
  vdp_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & ~destination_peer_in_reset;

  // Capture in every cycle of the request, so the last capture is always of
  // settled data even when a reset of the source cut an earlier request short
  logic capture_clk;

  if (DESTINATION_GATE) begin : g_capture_gate
    logic capture_enable;

    // Open in reset too: a simulation whose reset never falls still clocks the reset value in
    assign capture_enable = capture || !destination_rst_n;

    vdp_clock_gate u_capture_gate (
      .clk       (destination_clk),
      .enable    (capture_enable),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    capture_gated: assert property (@(posedge destination_clk) disable iff (!destination_rst_n) capture |-> capture_enable)
      else $error("vdp_handshake_sync: a capture found the destination's clock gate closed");
  end else begin : g_capture_clock
    assign capture_clk = destination_clk;
  end

  always_ff @(posedge capture_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= RESET_VALUE;
    end else if (capture) begin
      destination_data <= held;
    end
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= capture;
    end
  end

endmodule
