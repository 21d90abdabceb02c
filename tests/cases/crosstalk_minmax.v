module crosstalk_minmax_block (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire launch_q;
  wire launch_qn;
  wire capture_qn;
  wire data_1;
  wire data_2;

  sg13g2_dfrbp_1 launch (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(launch_q), .Q_N(launch_qn));
  sg13g2_buf_1 data_buffer_1 (.A(launch_q), .X(data_1));
  sg13g2_buf_1 data_buffer_2 (.A(data_1), .X(data_2));
  sg13g2_dfrbp_1 capture (.CLK(clk), .D(data_2), .RESET_B(rst_n), .Q(q), .Q_N(capture_qn));
endmodule

module crosstalk_minmax (clk, rst_n, d, q0, q1);
  input clk;
  input rst_n;
  input d;
  output q0;
  output q1;
  wire clk_leaf;

  sg13g2_buf_1 clock_buffer (.A(clk), .X(clk_leaf));
  crosstalk_minmax_block u_block0 (.clk(clk_leaf), .rst_n(rst_n), .d(d), .q(q0));
  crosstalk_minmax_block u_block1 (.clk(clk_leaf), .rst_n(rst_n), .d(d), .q(q1));
endmodule
