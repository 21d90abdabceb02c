// Dealer stage beside a partition

module vdp_dealer_stage
  import vdp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load,
  input  logic [FILL_WIDTH-1:0] load_fill,
  input  logic [63:0]           load_data,
  input  logic                  flush,
  output logic                  accepted,
  output logic                  flush_done,

  output logic                  sample_valid,
  output logic [63:0]           sample_data,
  output logic                  sample_empty,
  input  logic                  sample_ready,
  output logic                  sample_flush,
  input  logic                  sample_flush_done
);

  logic [FILL_WIDTH-1:0] fill_count;
  logic                  head_valid;
  logic                  skid_valid;
  logic [63:0]           skid_data;

  logic                  take;
  logic                  fill_take;
  logic                  data_take;
  logic [FILL_WIDTH-1:0] fill_next;
  logic                  head_next;
  logic                  skid_next;

  // The empty entries go out ahead of the data entries held behind them. The
  // first data entry waits in sample_data, which an empty entry does not use.
  assign take = sample_valid & sample_ready;
  assign fill_take = take & (fill_count != '0);
  assign data_take = take & (fill_count == '0);
  assign fill_next = fill_count - FILL_WIDTH'(fill_take) + load_fill;
  assign head_next = data_take ? (skid_valid | load) : (head_valid | load);
  assign skid_next = data_take ? (skid_valid & load) : (skid_valid | (head_valid & load));

  // entry offered to the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      sample_valid <= 1'b0;
      sample_empty <= 1'b0;
    end else if (flush) begin
      fill_count <= '0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      sample_valid <= 1'b0;
      sample_empty <= 1'b0;
    end else begin
      fill_count <= fill_next;
      head_valid <= head_next;
      skid_valid <= skid_next;
      sample_valid <= (fill_next != '0) | head_next;
      sample_empty <= fill_next != '0;
    end
  end

  // Take the dealer's bus into the first data place, or move the second one up
  logic data_enable;
  logic data_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign data_enable = (load && !head_valid) || (data_take && (skid_valid || load)) || !rst_n;

  vdp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= (data_take && skid_valid) ? skid_data : load_data;
    end
  end

  data_gated: assert property (@(posedge clk) disable iff (!rst_n)
                               (load && !head_valid) || (data_take && (skid_valid || load)) |-> data_enable)
    else $error("vdp_dealer_stage: a data entry moved while the data clock gate was closed");

  // Hold a second data entry while the first one waits
  logic skid_enable;
  logic skid_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign skid_enable = (load && head_valid && !(data_take && !skid_valid)) || !rst_n;

  vdp_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_enable),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= load_data;
    end
  end

  skid_gated: assert property (@(posedge clk) disable iff (!rst_n)
                               load && head_valid && !(data_take && !skid_valid) |-> skid_enable)
    else $error("vdp_dealer_stage: a second data entry arrived while the skid clock gate was closed");

  skid_room: assert property (@(posedge clk) disable iff (!rst_n)
                              !(load && head_valid && skid_valid && !data_take && !flush))
    else $error("vdp_dealer_stage: a data entry arrived with both data places taken");

  // Return the acceptance and the flush state registered, so that neither long
  // wire to the dealer shares a cycle with the other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      sample_flush <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      accepted <= take & ~flush;
      sample_flush <= flush;
      flush_done <= sample_flush_done;
    end
  end

endmodule
