// Corner-turn bank

module vdp_corner_bank (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [8:0]  read_address,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [63:0] macro_data;
  logic        capture_q;

  // Register the request at the macro pins
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
    end else begin
      enable_q <= read_request || write_request;
      write_q <= write_request && !read_request;
      read_q <= read_request;
      address_q <= read_request ? read_address : write_address;
    end
  end

  vdp_sram_512x64 u_sram (
    .clk          (clk_dsp),
    .enable       (enable_q),
    .write_enable (write_q),
    .read_enable  (read_q),
    .address      (address_q),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  // Mark the cycle after each read, the only one in which the macro's output moves
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= read_q;
    end
  end

  // Capture read data straight from the pins, the macro leaves no time for logic
  logic capture_enable;
  logic capture_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign capture_enable = capture_q || !rst_n;

  vdp_clock_gate u_capture_gate (
    .clk       (clk_dsp),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  capture_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) read_q |=> capture_enable)
    else $error("vdp_corner_bank: read data arrived while the capture gate was closed");

endmodule
