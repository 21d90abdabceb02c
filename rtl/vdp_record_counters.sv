// Record status counters

module vdp_record_counters
  import vdp_pkg::*;
(
  input  logic                  processing_clk,
  input  logic                  dsp_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [PARTITIONS-1:0] record_dropped,
  input  logic                  record_sent,
  output logic [15:0]           record_drops,
  output logic [15:0]           records
);

  logic [2:0]  dropped_now;
  logic [16:0] drops_sum;

  // Count drops on the processing branch, because a drop pulse lasts a whole
  // processing cycle however long a stop holds it
  always_comb begin
    dropped_now = '0;
    for (int lane = 0; lane < PARTITIONS; lane++) begin
      dropped_now = dropped_now + 3'(record_dropped[lane]);
    end
  end

  assign drops_sum = {1'b0, record_drops} + 17'(dropped_now);

  // Clock the drop count only with a drop
  logic drops_enable;
  logic drops_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign drops_enable = (record_dropped != '0) || !rst_n;

  vdp_clock_gate u_drops_gate (
    .clk       (processing_clk),
    .enable    (drops_enable),
    .scan_en   (scan_en),
    .gated_clk (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_drops <= '0;
    end else if (drops_sum[16]) begin
      record_drops <= 16'hFFFF;
    end else begin
      record_drops <= drops_sum[15:0];
    end
  end

  drops_gated: assert property (@(posedge processing_clk) disable iff (!rst_n) dropped_now != '0 |-> drops_enable)
    else $error("vdp_record_counters: a drop found the drop count's clock gate closed");

  // Count records sent, wrapping, on a clock opened by each record
  logic records_enable;
  logic records_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign records_enable = record_sent || !rst_n;

  vdp_clock_gate u_records_gate (
    .clk       (dsp_clk),
    .enable    (records_enable),
    .scan_en   (scan_en),
    .gated_clk (records_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= '0;
    end else begin
      records <= records + 1'b1;
    end
  end

  records_gated: assert property (@(posedge dsp_clk) disable iff (!rst_n) record_sent |-> records_enable)
    else $error("vdp_record_counters: a record found the count clock gate closed");

endmodule
