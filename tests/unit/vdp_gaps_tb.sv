// Gate gaps at the top level testbench

`timescale 1ns/1ps

module vdp_gaps_tb;
  import vdp_pkg::*;

  localparam real DSP_PERIOD_NS = 8.333;
  localparam real BF_PERIOD_NS = 16.667;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real BF_DRIVE_NS = 2.3;
  localparam real APB_DRIVE_NS = 2.9;

  localparam logic [11:0] ADDRESS_GATE_SHIFT = 12'h008;
  localparam logic [11:0] ADDRESS_FIFO_OVERFLOWS = 12'h028;
  localparam logic [11:0] ADDRESS_RECORD_DROPS = 12'h02C;

  // ports
  logic clk_dsp = 1'b0;
  logic clk_bf = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_n = 1'b1;
  logic bf_valid = 1'b0;
  logic bf_emission = 1'b0;
  logic bf_gate = 1'b0;
  logic [63:0] bf_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire spectrum_valid;
  wire spectrum_first;
  wire spectrum_last;
  wire [63:0] spectrum_data;
  logic pm_stop_req = 1'b0;
  wire pm_stop_ack;
  wire [21:0] scan_out;

  vdp_top dut (
    .clk_dsp        (clk_dsp),
    .clk_bf         (clk_bf),
    .clk_apb        (clk_apb),
    .scan_clk       (1'b0),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .bf_valid       (bf_valid),
    .bf_emission    (bf_emission),
    .bf_gate        (bf_gate),
    .bf_data        (bf_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .spectrum_valid (spectrum_valid),
    .spectrum_first (spectrum_first),
    .spectrum_last  (spectrum_last),
    .spectrum_data  (spectrum_data),
    .spectrum_ready (1'b1),
    .pm_stop_req    (pm_stop_req),
    .pm_stop_ack    (pm_stop_ack)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("GAPS FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // clk_dsp stops at a low phase while dsp_enable is low
  bit dsp_enable = 1'b1;

  initial begin
    #0.37;
    forever begin
      while (!dsp_enable)
        @(dsp_enable);
      clk_dsp = 1'b1;
      #(DSP_PERIOD_NS / 2.0);
      clk_dsp = 1'b0;
      #(DSP_PERIOD_NS / 2.0);
    end
  end

  always #(BF_PERIOD_NS / 2.0) clk_bf = ~clk_bf;
  always #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;

  // Record headers as they leave the port
  int records_of [256];
  logic [63:0] last_header [GATES];

  always @(posedge clk_dsp) begin
    if (spectrum_valid && spectrum_first) begin
      records_of[spectrum_data[15:8]]++;
      last_header[spectrum_data[6:0]] = spectrum_data;
    end
  end

  function automatic void clear_records();
    for (int emission = 0; emission < 256; emission++)
      records_of[emission] = 0;
  endfunction

  // APB access of one setup and one access cycle
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge clk_apb);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    do
      @(posedge clk_apb);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    apb_transfer(1'b0, address, '0, data);
    value = int'(data[15:0]);
  endtask

  // Drive one clk_bf cycle of the stream, taken on the falling edge
  task automatic drive(input logic valid, input logic emission, input logic gate);
    @(posedge clk_bf);
    #(BF_DRIVE_NS);
    bf_valid = valid;
    bf_emission = emission;
    bf_gate = gate;
    bf_data = {$urandom, $urandom};
  endtask

  task automatic idle_bf(input int cycles);
    repeat (cycles)
      drive(1'b0, 1'b0, 1'b0);
  endtask

  event marker_driven;

  // Send one emission of gates of 4 samples, a gate marker every 4 samples
  task automatic play_emission(input int gates);
    for (int gate = 0; gate < gates; gate++) begin
      for (int sample = 0; sample < 4; sample++) begin
        drive(1'b1, gate == 0 && sample == 0, sample == 0);
        if (gate == 0 && sample == 0)
          -> marker_driven;
      end
    end
    drive(1'b0, 1'b0, 1'b0);
  endtask

  // Stop clk_dsp through the handshake, lowering the request length_ns after the acknowledge rose
  real acknowledge_ns;
  int request_edges;

  task automatic dsp_stop(input real length_ns);
    real held_ns;
    pm_stop_req = 1'b1;
    request_edges = 0;
    while (pm_stop_ack !== 1'b1) begin
      @(posedge clk_dsp);
      request_edges++;
      if (request_edges > 400) begin
        fail("pm_stop_ack does not rise within 400 clk_dsp edges");
        pm_stop_req = 1'b0;
        return;
      end
    end
    acknowledge_ns = $realtime;
    #1.0;
    dsp_enable = 1'b0;
    held_ns = length_ns - 1.0 - 4.0 * DSP_PERIOD_NS;
    if (held_ns > 0.0)
      #(held_ns);
    dsp_enable = 1'b1;
    #(acknowledge_ns + length_ns - $realtime);
    pm_stop_req = 1'b0;
    wait (pm_stop_ack === 1'b0);
  endtask

  // Wait for the records of one emission, or give up after timeout_ns
  task automatic wait_records(input int emission, input int count, input real timeout_ns);
    real start;
    start = $realtime;
    while (records_of[emission] < count && $realtime - start < timeout_ns)
      #100.0;
    #1000.0;
  endtask

  task automatic power_up();
    logic [31:0] data;
    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    repeat (20)
      @(posedge clk_apb);
    apb_transfer(1'b1, ADDRESS_GATE_SHIFT, 32'd2, data);
    #2000.0;
    clear_records();
  endtask

  // A short emission A, then 3 us later emission B of 128 gates with a stop requested in the
  // clk_dsp cycle of B's marker. Every record of A and B must leave and nothing overflow.
  int emission_count;

  task automatic short_then_stop(input int short_gates, input real stop_ns, output bit passed);
    int overflows_before;
    int overflows;
    int short_emission;
    int long_emission;
    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows_before);
    short_emission = emission_count;
    long_emission = emission_count + 1;
    emission_count += 2;
    records_of[short_emission % 256] = 0;
    records_of[long_emission % 256] = 0;
    play_emission(short_gates);
    #3000.0;
    fork
      play_emission(GATES);
      begin
        @(marker_driven);
        @(posedge clk_dsp);
        dsp_stop(stop_ns);
      end
    join
    wait_records(long_emission % 256, GATES, 30000.0);
    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows);
    passed = 1'b1;
    if (overflows != overflows_before) begin
      fail($sformatf("A of %0d gates, stop %0.0f ns: FIFO_OVERFLOWS rose by %0d, expected 0", short_gates, stop_ns,
                     overflows - overflows_before));
      passed = 1'b0;
    end
    if (records_of[short_emission % 256] != short_gates) begin
      fail($sformatf("A of %0d gates, stop %0.0f ns: %0d records of A left, expected %0d", short_gates, stop_ns,
                     records_of[short_emission % 256], short_gates));
      passed = 1'b0;
    end
    if (records_of[long_emission % 256] != GATES) begin
      fail($sformatf("A of %0d gates, stop %0.0f ns: %0d records of B left, expected %0d", short_gates, stop_ns,
                     records_of[long_emission % 256], GATES));
      passed = 1'b0;
    end
    $display("A of %3d gates, stop %4.0f ns: acknowledge after %0d edges, FIFO_OVERFLOWS %0d, records of A %0d, of B %0d",
             short_gates, stop_ns, request_edges, overflows - overflows_before, records_of[short_emission % 256],
             records_of[long_emission % 256]);
  endtask

  // A stop of 0.5 us from the marker of a full emission after one of 10 gates
  task automatic run_short_stop();
    bit passed;
    $display("short emission, then a stop at the next marker");
    power_up();
    emission_count = 0;
    short_then_stop(10, 500.0, passed);
  endtask

  // the same input over short emissions and stop lengths
  task automatic run_short_stop_sweep();
    int short_gates [5] = '{1, 10, 64, 120, 128};
    bit passed;
    int failed;
    $display("sweep of short emissions and stop lengths");
    power_up();
    emission_count = 0;
    failed = 0;
    foreach (short_gates[i]) begin
      for (int stop_ns = 300; stop_ns <= 900; stop_ns += 100) begin
        short_then_stop(short_gates[i], real'(stop_ns), passed);
        failed += !passed;
      end
    end
    $display("sweep: %0d of %0d cases failed", failed, 35);
  endtask

  // Emissions lost whole while clk_dsp is stopped must still count, and every gate's history
  // must restart after them
  task automatic run_lost_emissions();
    int overflows;
    int drops;
    logic [63:0] header;
    $display("emissions lost whole at a full gate FIFO");
    power_up();

    // four emissions of 6 gates, all records out
    for (int emission = 0; emission < 4; emission++) begin
      play_emission(6);
      #2000.0;
    end
    wait_records(3, 6, 10000.0);
    for (int emission = 0; emission < 4; emission++)
      if (records_of[emission] != 6)
        fail($sformatf("emission %0d gave %0d records before the stop, expected 6", emission, records_of[emission]));

    // stop with the FIFO empty, and twelve emissions of about 30 clk_bf cycles while stopped
    pm_stop_req = 1'b1;
    wait (pm_stop_ack === 1'b1);
    #1.0;
    dsp_enable = 1'b0;
    $display("clk_dsp stopped at %0.1f ns", $realtime);
    for (int emission = 4; emission < 16; emission++) begin
      play_emission(6);
      idle_bf(5);
    end
    #200.0;
    dsp_enable = 1'b1;
    repeat (4)
      @(posedge clk_dsp);
    pm_stop_req = 1'b0;
    wait (pm_stop_ack === 1'b0);
    $display("clk_dsp running again at %0.1f ns", $realtime);

    // one more emission 5 us later
    #5000.0;
    play_emission(6);
    wait_records(16, 6, 20000.0);

    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows);
    read_counter(ADDRESS_RECORD_DROPS, drops);
    header = last_header[0];
    $display("FIFO_OVERFLOWS %0d, RECORD_DROPS %0d, records of emissions 4 to 6: %0d %0d %0d, of the last: %0d",
             overflows, drops, records_of[4], records_of[5], records_of[6], records_of[16]);
    $display("gate 0 of the last emission: refresh count %0d, history count %0d", header[15:8], header[62:56]);
    if (overflows != 10)
      fail($sformatf("FIFO_OVERFLOWS reads %0d, expected 10 (one emission cut, nine lost whole)", overflows));
    if (records_of[4] != 6 || records_of[5] != 6 || records_of[6] != 4)
      fail($sformatf("records of emissions 4 to 6: %0d %0d %0d, expected 6 6 4", records_of[4], records_of[5],
                     records_of[6]));
    for (int emission = 7; emission < 16; emission++)
      if (records_of[emission] != 0)
        fail($sformatf("%0d records carry the refresh count %0d of a lost emission", records_of[emission], emission));
    if (records_of[16] != 6)
      fail($sformatf("%0d records with refresh count 16, expected the 6 of the last emission", records_of[16]));
    if (header[15:8] != 8'd16 || header[62:56] != 7'd1)
      fail($sformatf("gate 0 of the last emission has refresh count %0d and history count %0d, expected 16 and 1",
                     header[15:8], header[62:56]));
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    $display("gaps unit test: %s", test);
    if (test == "short_stop" || test == "all")
      run_short_stop();
    if (test == "lost_emissions" || test == "all")
      run_lost_emissions();
    if (test == "short_stop_sweep" || test == "all")
      run_short_stop_sweep();
    if (errors == 0)
      $display("UNIT PASS: gaps %s", test);
    else
      $display("UNIT FAIL: gaps %s, %0d errors", test, errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("UNIT FAIL: watchdog expired");
    $finish;
  end

endmodule
