// Settings change inside an emission

`timescale 1ns/1ps

module vdp_settings_split_tb;
  import vdp_pkg::*;

  localparam real DSP_PERIOD_NS = 8.333;
  localparam real BF_PERIOD_NS = 16.667;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real BF_DRIVE_NS = 2.3;
  localparam real APB_DRIVE_NS = 2.9;
  localparam real CHANGE_AFTER_MARKER_NS = 6000.0;
  localparam int STIM_WORDS = 1024;
  localparam int SETTINGS_MAX = 3;
  localparam int EXPECT_WORDS = SETTINGS_MAX * GATES * RECORD_BEATS + 1;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_RESET = 12'h004;
  localparam logic [11:0] ADDRESS_GATE_SHIFT = 12'h008;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h00C;
  localparam logic [11:0] ADDRESS_SCALE = 12'h010;
  localparam logic [11:0] ADDRESS_LOG_OFFSET = 12'h014;
  localparam logic [11:0] ADDRESS_KZ = 12'h018;
  localparam logic [11:0] ADDRESS_KX = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;

  // Ports
  logic        clk_dsp = 1'b0;
  logic        clk_bf = 1'b0;
  logic        clk_apb = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bf_valid = 1'b0;
  logic        bf_emission = 1'b0;
  logic        bf_gate = 1'b0;
  logic [63:0] bf_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         spectrum_valid;
  wire         spectrum_first;
  wire         spectrum_last;
  wire  [63:0] spectrum_data;
  wire  [21:0] scan_out;
  wire         pm_stop_ack;

  vdp_top dut (
    .clk_dsp        (clk_dsp),
    .clk_bf         (clk_bf),
    .clk_apb        (clk_apb),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (22'd0),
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
    .pm_stop_req    (1'b0),
    .pm_stop_ack    (pm_stop_ack)
  );

  // Free-running clocks at unrelated phases
  initial begin
    #0.37;
    forever begin
      clk_dsp = 1'b1;
      #(DSP_PERIOD_NS / 2.0);
      clk_dsp = 1'b0;
      #(DSP_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #5.13;
    forever begin
      clk_bf = 1'b1;
      #(BF_PERIOD_NS / 2.0);
      clk_bf = 1'b0;
      #(BF_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #11.71;
    forever begin
      clk_apb = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // APB
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int stall = 0;
    @(posedge clk_apb);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1)
        break;
      stall++;
      if (stall > 1000) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    read_data = apb_prdata;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_settled();
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_access(1'b0, ADDRESS_STATUS, '0, status);
      polls++;
    end while (status[3:0] != 4'b0000 && polls < 1000);
    if (status[3:0] != 4'b0000)
      fail($sformatf("STATUS stays %h", status));
    #400.0;
  endtask

  // Stimulus and expected records
  logic [66:0] stim [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];
  int          stim_count;
  int          setting_count;
  string       variant;
  string       work;

  initial begin
    if (!$value$plusargs("variant=%s", variant))
      variant = "reset";
    if (!$value$plusargs("work=%s", work))
      work = ".";
    $readmemh({work, "/stim.hex"}, stim);
    $readmemh($sformatf("%s/expect_%s.n%0d.hex", work, variant, FFT_POINTS), expected);
    stim_count = int'(stim[0]);
    setting_count = int'(expected[0]);
  end

  // Take each record at the port and name the settings it matches
  logic [63:0] beats [RECORD_BEATS];
  int          beat_count = 0;
  int          records = 0;
  int          matched [SETTINGS_MAX + 1];
  int          split = 0;
  bit          record_seen [GATES];

  function automatic bit record_is(int setting, int gate, bit header_only, bit codes_only);
    int base = 1 + (setting * GATES + gate) * RECORD_BEATS;
    for (int beat = 0; beat < RECORD_BEATS; beat++) begin
      if (beat == 0 && codes_only)
        continue;
      if (beat > 0 && header_only)
        continue;
      if (beats[beat] !== expected[base + beat])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_record();
    int gate;
    int found = -1;
    string codes_of = "none";
    string header_of = "none";
    gate = int'(beats[0][6:0]);
    records++;
    if (beats[0][15:8] != 8'd0)
      fail($sformatf("record of gate %0d has emission %0d", gate, beats[0][15:8]));
    if (record_seen[gate])
      fail($sformatf("gate %0d sent twice", gate));
    record_seen[gate] = 1'b1;
    for (int setting = setting_count - 1; setting >= 0; setting--) begin
      if (record_is(setting, gate, 1'b0, 1'b0))
        found = setting;
    end
    if (found >= 0) begin
      matched[found]++;
      return;
    end

    // Name the settings that the codes and the header follow, to show a split record
    split++;
    matched[SETTINGS_MAX]++;
    for (int setting = 0; setting < setting_count; setting++) begin
      if (record_is(setting, gate, 1'b0, 1'b1))
        codes_of = $sformatf("setting %0d", setting);
      if (record_is(setting, gate, 1'b1, 1'b0))
        header_of = $sformatf("setting %0d", setting);
    end
    fail($sformatf("record of gate %0d (partition %0d) matches no whole setting: codes follow %s, header (vz %0d, vx %0d) follows %s",
                   gate, gate % 4, codes_of, $signed(beats[0][31:16]), $signed(beats[0][47:32]), header_of));
  endtask

  always @(posedge clk_dsp) begin
    if (rst_n && spectrum_valid) begin
      if (spectrum_first)
        beat_count = 0;
      if (beat_count < RECORD_BEATS)
        beats[beat_count] = spectrum_data;
      beat_count++;
      if (spectrum_last) begin
        if (beat_count != RECORD_BEATS)
          fail($sformatf("record of %0d beats", beat_count));
        else
          check_record();
      end
    end
  end

  // Play the stimulus, one word per clk_bf cycle
  bit   playing = 1'b0;
  int   stim_index = 1;
  event marker_sent;

  always @(posedge clk_bf) begin
    #(BF_DRIVE_NS);
    if (playing && stim_index <= stim_count) begin
      {bf_valid, bf_emission, bf_gate, bf_data} = stim[stim_index];
      if (bf_valid && bf_emission)
        -> marker_sent;
      stim_index++;
    end else begin
      {bf_valid, bf_emission, bf_gate, bf_data} = '0;
    end
  end

  // Change the settings while the emission's gates are in flight
  task automatic change_settings();
    if (variant == "reset") begin
      $display("[%0.2f us] clk_apb soft reset (RESET = 4)", $realtime / 1000.0);
      apb_write(ADDRESS_RESET, 32'd4);
    end else begin
      $display("[%0.2f us] write WINDOW = 1, then KZ = 256", $realtime / 1000.0);
      apb_write(ADDRESS_WINDOW, 32'd1);
      apb_write(ADDRESS_KZ, 32'd256);
    end
  endtask

  initial begin
    logic [31:0] data;
    for (int setting = 0; setting <= SETTINGS_MAX; setting++)
      matched[setting] = 0;
    $display("settings split: variant %s, FFT_POINTS %0d", variant, FFT_POINTS);

    // Chip reset, then the setting before the change
    #100.0;
    rst_n = 1'b1;
    apb_access(1'b0, ADDRESS_ID, '0, data);
    apb_write(ADDRESS_GATE_SHIFT, 32'd2);
    apb_write(ADDRESS_WINDOW, 32'd2);
    apb_write(ADDRESS_SCALE, 32'h15);
    apb_write(ADDRESS_LOG_OFFSET, 32'd40);
    apb_write(ADDRESS_KZ, 32'd1000);
    apb_write(ADDRESS_KX, 32'hF000);
    wait_settled();
    $display("[%0.2f us] WINDOW 2, SCALE 0x15, LOG_OFFSET 40, KZ 1000, KX 0xF000 settled", $realtime / 1000.0);

    // One emission of 128 gates, and the change 6 us after its marker
    playing = 1'b1;
    @(marker_sent);
    $display("[%0.2f us] emission marker", $realtime / 1000.0);
    #(CHANGE_AFTER_MARKER_NS);
    change_settings();

    // Wait for every record, or give up well past the last one
    fork
      wait (records == GATES);
      #(40000.0);
    join_any
    disable fork;
    #1000.0;

    $display("settings split: %0d records, %0d with setting 0 (before), %0d with setting 1, %0d with setting 2, %0d split",
             records, matched[0], matched[1], matched[2], split);
    if (records != GATES)
      fail($sformatf("%0d records of %0d", records, GATES));
    if (matched[0] == 0 || matched[setting_count - 1] == 0)
      fail("the change did not fall inside the emission");
    if (errors == 0)
      $display("PASS: settings split, variant %s", variant);
    else
      $display("FAIL: settings split, variant %s, %0d errors", variant, errors);
    $finish;
  end

endmodule
