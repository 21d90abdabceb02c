// Dealer stage beside a partition

module vdp_dealer_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic        load_empty,
  input  logic [63:0] load_data,
  input  logic        flush,
  output logic        accepted,
  output logic        flush_done,

  output logic        sample_valid,
  output logic [63:0] sample_data,
  output logic        sample_empty,
  input  logic        sample_ready,
  output logic        sample_flush,
  input  logic        sample_flush_done
);

  // entry offered to the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (flush) begin
      sample_valid <= 1'b0;
    end else if (load) begin
      sample_valid <= 1'b1;
    end else if (sample_ready) begin
      sample_valid <= 1'b0;
    end
  end

  // Take the dealer's bus only with a load into the free stage
  logic data_enable;
  logic data_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign data_enable = (load && !sample_valid) || !rst_n;

  vdp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_empty <= 1'b0;
    end else begin
      sample_data <= load_data;
      sample_empty <= load_empty;
    end
  end

  data_gated: assert property (@(posedge clk) disable iff (!rst_n) load && !sample_valid |-> data_enable)
    else $error("vdp_dealer_stage: a load found the data clock gate closed");

  // Return the acceptance and the flush state registered, so that neither long
  // wire to the dealer shares a cycle with the other
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      sample_flush <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      accepted <= sample_valid & sample_ready & ~flush;
      sample_flush <= flush;
      flush_done <= sample_flush_done;
    end
  end

endmodule
