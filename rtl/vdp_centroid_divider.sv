// Centroid divider

module vdp_centroid_divider (
  input  logic               clk_dsp,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               start_sideband,
  input  logic [41:0]        power_sum,
  input  logic signed [47:0] moment_sum,
  output logic               done,
  output logic               done_sideband,
  output logic signed [9:0]  centroid,
  output logic               zero
);

  logic [51:0] remainder;
  logic [51:0] divisor;
  logic [8:0]  quotient;
  logic [3:0]  count;
  logic        busy;
  logic        negative;
  logic        sideband;
  logic        zero_sum;
  logic [47:0] moment_magnitude;
  logic [52:0] difference;

  // Divide 16 |Skp| by Sp one quotient bit per cycle, the quotient never exceeds 512
  assign moment_magnitude = moment_sum[47] ? 48'(-moment_sum) : 48'(moment_sum);
  assign difference = {1'b0, remainder} - {1'b0, divisor};

  // Clock the divider only from its start to its last step
  logic divide_enable;
  logic divide_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign divide_enable = start || busy || !rst_n;

  vdp_clock_gate u_divide_gate (
    .clk       (clk_dsp),
    .enable    (divide_enable),
    .scan_en   (scan_en),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      count <= '0;
      busy <= 1'b0;
      negative <= 1'b0;
      sideband <= 1'b0;
      zero_sum <= 1'b0;
    end else if (start) begin
      remainder <= {moment_magnitude, 4'b0000};
      divisor <= {1'b0, power_sum, 9'd0};
      quotient <= '0;
      count <= 4'd10;
      busy <= 1'b1;
      negative <= moment_sum[47];
      sideband <= start_sideband;
      zero_sum <= power_sum == '0;
    end else if (busy) begin
      if (!difference[52]) begin
        remainder <= difference[51:0];
      end
      quotient <= {quotient[7:0], !difference[52]};
      divisor <= divisor >> 1;
      count <= count - 1'b1;
      busy <= count != 4'd1;
    end
  end

  // Apply the sign and clamp to [-512, 511]
  logic finish;

  assign finish = busy && count == 4'd1;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_sideband <= 1'b0;
      zero <= 1'b0;
    end else if (finish) begin
      done_sideband <= sideband;
      zero <= zero_sum;
    end
  end

  logic [9:0] final_quotient;

  assign final_quotient = {quotient[8:0], !difference[52]};

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid <= '0;
    end else if (finish) begin
      if (zero_sum) begin
        centroid <= '0;
      end else if (negative) begin
        centroid <= -$signed(final_quotient);
      end else if (final_quotient[9]) begin
        centroid <= 10'sd511;
      end else begin
        centroid <= $signed(final_quotient);
      end
    end
  end

  divide_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) start || busy || finish |-> divide_enable)
    else $error("vdp_centroid_divider: a step found its clock gate closed");

endmodule
