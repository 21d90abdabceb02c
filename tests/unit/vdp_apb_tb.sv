// APB register file and crossings unit testbench

`timescale 1ns/1ps

module vdp_apb_tb;

  // clocks, each can be stopped
  logic clk_dsp = 1'b0;
  logic clk_bf = 1'b0;
  logic clk_apb = 1'b0;
  logic dsp_running = 1'b1;
  logic bf_running = 1'b1;

  always #4.1665 begin
    if (dsp_running || clk_dsp) begin
      clk_dsp = ~clk_dsp;
    end
  end

  always #8.3335 begin
    if (bf_running || clk_bf) begin
      clk_bf = ~clk_bf;
    end
  end

  always #10.0 clk_apb = ~clk_apb;

  logic rst_n = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic dsp_clk;
  logic processing_clk;
  logic bf_clk;
  logic apb_clk;
  logic dsp_rst_n;
  logic bf_rst_n;
  logic apb_rst_n;
  logic apb_por_rst_n;
  logic apb_dsp_in_reset;
  logic apb_bf_in_reset;
  logic dsp_apb_in_reset;
  logic bf_apb_in_reset;
  logic soft_reset_dsp;
  logic soft_reset_bf;
  logic soft_reset_apb;

  logic [1:0]  setting_window;
  logic [5:0]  setting_scale;
  logic [8:0]  setting_log_offset;
  logic [15:0] setting_kz;
  logic [15:0] setting_kx;
  logic [2:0]  setting_gate_shift;
  logic [15:0] record_drops = 16'h1234;
  logic [15:0] records = 16'h5678;
  logic [15:0] marker_drops = 16'h9ABC;
  logic [15:0] fifo_overflows = 16'hDEF0;

  // design under test
  vdp_clock_reset u_clock_reset (
    .clk_dsp          (clk_dsp),
    .clk_bf           (clk_bf),
    .clk_apb          (clk_apb),
    .scan_clk         (1'b0),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .soft_reset_dsp   (soft_reset_dsp),
    .soft_reset_bf    (soft_reset_bf),
    .soft_reset_apb   (soft_reset_apb),
    .freeze           (1'b0),
    .dsp_clk          (dsp_clk),
    .processing_clk   (processing_clk),
    .bf_clk           (bf_clk),
    .apb_clk          (apb_clk),
    .dsp_rst_n        (dsp_rst_n),
    .bf_rst_n         (bf_rst_n),
    .apb_rst_n        (apb_rst_n),
    .apb_por_rst_n    (apb_por_rst_n),
    .apb_dsp_in_reset (apb_dsp_in_reset),
    .apb_bf_in_reset  (apb_bf_in_reset),
    .dsp_apb_in_reset (dsp_apb_in_reset),
    .dsp_bf_in_reset  (),
    .bf_apb_in_reset  (bf_apb_in_reset)
  );

  vdp_apb_registers u_apb_registers (
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .apb_por_rst_n         (apb_por_rst_n),
    .scan_en               (1'b0),
    .apb_dsp_in_reset      (apb_dsp_in_reset),
    .apb_bf_in_reset       (apb_bf_in_reset),
    .apb_psel              (psel),
    .apb_penable           (penable),
    .apb_pwrite            (pwrite),
    .apb_paddr             (paddr),
    .apb_pwdata            (pwdata),
    .apb_prdata            (prdata),
    .apb_pready            (pready),
    .apb_pslverr           (pslverr),
    .soft_reset_dsp        (soft_reset_dsp),
    .soft_reset_bf         (soft_reset_bf),
    .soft_reset_apb        (soft_reset_apb),
    .dsp_clk               (dsp_clk),
    .dsp_rst_n             (dsp_rst_n),
    .dsp_apb_in_reset      (dsp_apb_in_reset),
    .setting_window        (setting_window),
    .setting_scale         (setting_scale),
    .setting_log_offset    (setting_log_offset),
    .setting_kz            (setting_kz),
    .setting_kx            (setting_kx),
    .status_record_drops   (record_drops),
    .status_records        (records),
    .bf_clk                (bf_clk),
    .bf_rst_n              (bf_rst_n),
    .bf_apb_in_reset       (bf_apb_in_reset),
    .setting_gate_shift    (setting_gate_shift),
    .status_marker_drops   (marker_drops),
    .status_fifo_overflows (fifo_overflows)
  );

  int errors = 0;
  int wait_cycles;
  logic [31:0] data;
  logic error;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_RESET = 12'h004;
  localparam logic [11:0] ADDRESS_GATE_SHIFT = 12'h008;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h00C;
  localparam logic [11:0] ADDRESS_SCALE = 12'h010;
  localparam logic [11:0] ADDRESS_LOG_OFFSET = 12'h014;
  localparam logic [11:0] ADDRESS_KZ = 12'h018;
  localparam logic [11:0] ADDRESS_KX = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_MARKER_DROPS = 12'h024;
  localparam logic [11:0] ADDRESS_FIFO_OVERFLOWS = 12'h028;
  localparam logic [11:0] ADDRESS_RECORD_DROPS = 12'h02C;
  localparam logic [11:0] ADDRESS_RECORDS = 12'h030;

  // one APB access; counts the cycles with pready low
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] value, output logic [31:0] read_data, output logic read_error);
    @(negedge clk_apb);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = value;
    @(negedge clk_apb);
    penable = 1'b1;
    wait_cycles = 0;
    @(posedge clk_apb);
    while (!pready) begin
      wait_cycles++;
      @(posedge clk_apb);
    end
    read_data = prdata;
    read_error = pslverr;
    @(negedge clk_apb);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    access(1'b1, address, value, data, error);
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] value);
    access(1'b0, address, '0, data, error);
    if (data !== value || error !== 1'b0) begin
      $error("%s: read %h (error %b), expected %h", name, data, error, value);
      errors++;
    end
  endtask

  task automatic expect_settings(input string name, input logic [1:0] window, input logic [2:0] gate_shift);
    if (setting_window !== window || setting_gate_shift !== gate_shift) begin
      $error("%s: held window %0d gate shift %0d, expected %0d and %0d", name, setting_window, setting_gate_shift, window, gate_shift);
      errors++;
    end
  endtask

  task automatic settle();
    repeat (30) @(posedge clk_apb);
  endtask

  // watchdog
  initial begin
    #200us;
    $error("watchdog expired");
    $fatal(1, "UNIT FAIL");
  end

  int pulse_cycles;
  realtime pulse_start;

  initial begin
    $display("APB unit test: reset");
    repeat (3) @(posedge clk_apb);
    rst_n = 1'b1;

    // an access in reset waits for the first cycle after it
    access(1'b0, ADDRESS_ID, '0, data, error);
    if (data !== 32'h5644_5001 || wait_cycles == 0) begin
      $error("first access: ID %h after %0d wait cycles", data, wait_cycles);
      errors++;
    end

    // defaults, held copies and pending bits
    $display("%0t defaults", $time);
    settle();
    expect_read("gate shift", ADDRESS_GATE_SHIFT, 32'd2);
    expect_read("window", ADDRESS_WINDOW, 32'd1);
    expect_read("scale", ADDRESS_SCALE, 32'h2A);
    expect_read("log offset", ADDRESS_LOG_OFFSET, 32'd32);
    expect_read("kz", ADDRESS_KZ, 32'd256);
    expect_read("kx", ADDRESS_KX, 32'd256);
    expect_read("status", ADDRESS_STATUS, 32'd0);
    expect_read("marker drops", ADDRESS_MARKER_DROPS, 32'h9ABC);
    expect_read("fifo overflows", ADDRESS_FIFO_OVERFLOWS, 32'hDEF0);
    expect_read("record drops", ADDRESS_RECORD_DROPS, 32'h1234);
    expect_read("records", ADDRESS_RECORDS, 32'h5678);
    expect_settings("defaults", 2'd1, 3'd2);

    // unused and unaligned addresses
    access(1'b0, 12'h034, '0, data, error);
    if (data !== 32'd0 || error !== 1'b1) begin
      $error("unused address: %h error %b", data, error);
      errors++;
    end
    access(1'b0, 12'h00E, '0, data, error);
    if (error !== 1'b1) begin
      $error("unaligned address gave no error");
      errors++;
    end

    // writes, clamp, transfer and pending bit
    $display("%0t writes", $time);
    write_register(ADDRESS_WINDOW, 32'd3);
    expect_read("pending after write", ADDRESS_STATUS, 32'd1);
    write_register(ADDRESS_GATE_SHIFT, 32'd7);
    expect_read("gate shift clamp high", ADDRESS_GATE_SHIFT, 32'd6);
    write_register(ADDRESS_KZ, 32'hFFFF_8001);
    write_register(ADDRESS_SCALE, 32'h15);
    write_register(ADDRESS_LOG_OFFSET, 32'h1FF);
    write_register(ADDRESS_KX, 32'h7FFF);
    settle();
    expect_read("pending cleared", ADDRESS_STATUS, 32'd0);
    expect_settings("written", 2'd3, 3'd6);
    if (setting_kz !== 16'h8001 || setting_kx !== 16'h7FFF || setting_scale !== 6'h15 || setting_log_offset !== 9'h1FF) begin
      $error("held dsp settings %h %h %h %h", setting_kz, setting_kx, setting_scale, setting_log_offset);
      errors++;
    end
    write_register(ADDRESS_GATE_SHIFT, 32'd0);
    expect_read("gate shift clamp low", ADDRESS_GATE_SHIFT, 32'd2);

    // a write in a clk_dsp soft reset pulse reaches the held copy after it
    $display("%0t write inside a clk_dsp soft reset", $time);
    write_register(ADDRESS_RESET, 32'd1);
    expect_read("reset running", ADDRESS_RESET, 32'd1);
    write_register(ADDRESS_WINDOW, 32'd2);
    access(1'b0, ADDRESS_STATUS, '0, data, error);
    if (data[2] !== 1'b1) begin
      $error("status shows no clk_dsp reset: %h", data);
      errors++;
    end
    settle();
    expect_read("reset ended", ADDRESS_RESET, 32'd0);
    expect_settings("after dsp reset", 2'd2, 3'd2);

    // and in a clk_bf soft reset pulse
    $display("%0t write inside a clk_bf soft reset", $time);
    write_register(ADDRESS_RESET, 32'd2);
    write_register(ADDRESS_GATE_SHIFT, 32'd5);
    settle();
    expect_settings("after bf reset", 2'd2, 3'd5);
    expect_read("status after bf reset", ADDRESS_STATUS, 32'd0);

    // soft reset length in clk_apb cycles
    $display("%0t soft reset length", $time);
    fork
      write_register(ADDRESS_RESET, 32'd1);
      begin
        @(posedge soft_reset_dsp);
        pulse_start = $realtime;
        @(negedge soft_reset_dsp);
        pulse_cycles = int'(($realtime - pulse_start) / 20.0);
      end
    join
    if (pulse_cycles != 8) begin
      $error("soft reset lasted %0d clk_apb cycles", pulse_cycles);
      errors++;
    end

    // the end of the reset sends the written values again
    settle();
    expect_settings("resent after dsp reset", 2'd2, 3'd5);

    // a stopped clk_dsp never holds the bus, and the setting follows once it runs
    $display("%0t clk_dsp stopped", $time);
    dsp_running = 1'b0;
    write_register(ADDRESS_WINDOW, 32'd0);
    if (wait_cycles != 0) begin
      $error("write waited %0d cycles on a stopped clock", wait_cycles);
      errors++;
    end
    settle();
    expect_read("pending while stopped", ADDRESS_STATUS, 32'd1);
    dsp_running = 1'b1;
    settle();
    expect_read("pending after restart", ADDRESS_STATUS, 32'd0);
    expect_settings("after clk_dsp restart", 2'd0, 3'd5);

    // clk_apb soft reset: defaults are sent again
    $display("%0t clk_apb soft reset", $time);
    write_register(ADDRESS_RESET, 32'd4);
    access(1'b0, ADDRESS_WINDOW, '0, data, error);
    if (wait_cycles < 8 || data !== 32'd1) begin
      $error("access after clk_apb reset: window %h after %0d wait cycles", data, wait_cycles);
      errors++;
    end
    settle();
    expect_settings("after apb reset", 2'd1, 3'd2);

    // clk_apb soft reset while clk_bf is stopped in a transfer
    $display("%0t clk_apb soft reset while clk_bf is stopped", $time);
    write_register(ADDRESS_GATE_SHIFT, 32'd4);
    repeat (2) @(posedge clk_apb);
    bf_running = 1'b0;
    write_register(ADDRESS_RESET, 32'd4);
    settle();
    write_register(ADDRESS_GATE_SHIFT, 32'd3);
    settle();
    bf_running = 1'b1;
    settle();
    expect_settings("bf stopped in a transfer", 2'd1, 3'd3);
    expect_read("status at the end", ADDRESS_STATUS, 32'd0);

    // status counters follow their source
    record_drops = 16'h0042;
    marker_drops = 16'h0007;
    settle();
    expect_read("record drops update", ADDRESS_RECORD_DROPS, 32'h42);
    expect_read("marker drops update", ADDRESS_MARKER_DROPS, 32'h7);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
