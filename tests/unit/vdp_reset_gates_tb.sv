// Unit bench: clock gates that open while their registers' reset is asserted
//
// A register behind a clock gate with an asynchronous reset must hold its reset value at the end
// of a reset that was asserted from time zero, so that no falling edge ever reached it, whatever
// value it started with. The bench holds rst_n low from time zero, lets the clocks run with every
// load condition false, and checks the record counters, the destination copy of a handshake and
// the centroid divider, which must stay idle without a start. The handshake's held copy has no
// reset and is loaded at the start of every transfer, so it is not checked in reset. It then releases the reset and checks
// that a record and a transfer still load, and that the divider gives no result without a start.
// Run it with random start values (Verilator's --x-initial unique, +verilator+rand+reset+2) and
// several seeds.

`timescale 1ns / 1ps

module vdp_reset_gates_tb;

  localparam logic [15:0] RESET_VALUE = 16'h1234;

  logic dsp_clk = 1'b0;
  logic apb_clk = 1'b0;
  // Low from time zero, so that the registers see no falling edge of the reset
  logic rst_n = 1'b0;
  logic record_sent = 1'b0;
  logic source_update = 1'b0;
  logic [15:0] source_data = 16'h0000;

  logic [15:0] record_drops;
  logic [15:0] records;
  logic        source_pending;
  logic [15:0] destination_data;
  logic        divider_done;
  logic        divider_done_sideband;
  logic signed [9:0] divider_centroid;
  logic        divider_zero;
  int          divider_results = 0;

  always #4.1665 dsp_clk = ~dsp_clk;
  always #10 apb_clk = ~apb_clk;

  vdp_record_counters u_counters (
    .processing_clk (dsp_clk),
    .dsp_clk        (dsp_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .record_dropped ('0),
    .record_sent    (record_sent),
    .record_drops   (record_drops),
    .records        (records)
  );

  vdp_handshake_sync #(
    .WIDTH            (16),
    .RESET_VALUE      (RESET_VALUE),
    .SOURCE_GATE      (1'b1),
    .DESTINATION_GATE (1'b1)
  ) u_handshake (
    .scan_en                   (1'b0),
    .source_clk                (apb_clk),
    .source_rst_n              (rst_n),
    .source_peer_in_reset      (1'b0),
    .source_update             (source_update),
    .source_data               (source_data),
    .source_pending            (source_pending),
    .destination_clk           (dsp_clk),
    .destination_rst_n         (rst_n),
    .destination_peer_in_reset (1'b0),
    .destination_data          (destination_data)
  );

  vdp_centroid_divider u_divider (
    .clk_dsp        (dsp_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (1'b0),
    .start_sideband (1'b0),
    .power_sum      ('0),
    .moment_sum     ('0),
    .done           (divider_done),
    .done_sideband  (divider_done_sideband),
    .centroid       (divider_centroid),
    .zero           (divider_zero)
  );

  // The divider never starts, so it must never finish once the reset has ended
  always @(posedge dsp_clk) begin
    if (rst_n && divider_done) begin
      divider_results++;
    end
  end

  int errors = 0;

  task automatic expect16(input string what, input logic [15:0] value, input logic [15:0] wanted);
    if (value !== wanted) begin
      $display("FAIL: %s is %h, expected %h", what, value, wanted);
      errors++;
    end
  endtask

  initial begin
    // Reset held from time zero for six clk_apb cycles, every load condition false
    repeat (6) @(posedge apb_clk);
    #1;
    expect16("records in reset", records, 16'h0000);
    expect16("record_drops in reset", record_drops, 16'h0000);
    expect16("destination copy in reset", destination_data, RESET_VALUE);
    expect16("divider busy in reset", 16'(u_divider.busy), 16'h0000);
    expect16("divider centroid in reset", 16'(unsigned'(divider_centroid)), 16'h0000);

    // Released, a record still counts and a transfer still arrives
    @(negedge dsp_clk);
    rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    @(negedge dsp_clk);
    record_sent = 1'b1;
    @(negedge dsp_clk);
    record_sent = 1'b0;
    @(negedge apb_clk);
    source_data = 16'hbeef;
    source_update = 1'b1;
    @(negedge apb_clk);
    source_update = 1'b0;
    repeat (40) @(posedge apb_clk);
    #1;
    expect16("records after one record", records, 16'h0001);
    expect16("record_drops after one record", record_drops, 16'h0000);
    expect16("destination copy after a transfer", destination_data, 16'hbeef);
    expect16("divider results without a start", 16'(divider_results), 16'h0000);

    if (errors == 0) begin
      $display("PASS: reset gates");
    end else begin
      $display("FAIL: reset gates, %0d errors", errors);
    end
    $finish;
  end

endmodule
