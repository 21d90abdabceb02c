// Nushagak-VDP top-level testbench

`timescale 1ns/1ps

module vdp_tb;

  import vdp_pkg::*;

  // clocks
  localparam real BF_PERIOD_NS = 16.667;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real DSP_PHASE_NS = 0.37;
  localparam real BF_PHASE_NS = 5.13;
  localparam real APB_PHASE_NS = 11.71;

  // input drive delays after the launching edge
  localparam real DSP_DRIVE_NS = 1.1;
  localparam real BF_DRIVE_NS = 2.3;
  localparam real APB_DRIVE_NS = 2.9;

  // resets and stops, as the specification states them
  localparam real CHIP_RESET_NS = 20.0;
  localparam int SOFT_RESET_APB_CYCLES = 8;
  localparam real STOP_MAX_NS = 900.0;
  localparam int STOP_ACKNOWLEDGE_CYCLES = 90;
  localparam int STOP_RESTART_CYCLES = 4;

  // frozen time per emission period at 25 kHz PRF: 4,800 cycles less 64 N and the latency budget
  localparam int STOP_SUM_CYCLES = 4800 - 64 * FFT_POINTS - 128;
  localparam real STOP_SUM_NS = STOP_SUM_CYCLES * 8.333;

  // a stop just past the exact limit of the gate FIFO's cover (909 ns)
  localparam real STOP_PAST_NS = 1050.0;

  // Edges from the rise of rst_n to the first emission marker taken. The restart acknowledge rises on
  // the tenth clk_dsp edge, and the front end takes markers from the fifth clk_bf edge after it. The
  // gate FIFO's clear is acknowledged on the fifth clk_bf edge and released on the third clk_dsp edge
  // after that, and lets markers through from the fourth clk_bf edge after the release.
  localparam int RESTART_ACKNOWLEDGE_DSP_EDGES = 10;
  localparam int RESTART_MARKER_BF_EDGES = 5;
  localparam int CLEAR_ACKNOWLEDGE_BF_EDGES = 5;
  localparam int CLEAR_RELEASE_DSP_EDGES = 3;
  localparam int CLEAR_MARKER_BF_EDGES = 4;

  // stimulus words between a clk_apb reset's write and the next emission marker, so that the
  // marker falls inside the 160 ns pulse
  localparam int APB_RESET_LEAD_WORDS = 8;

  // scan_clk cycles of idle inputs at the end of the test mode phase, well above the latency from
  // a gate start to its record's last beat (about 150 cycles)
  localparam int TEST_IDLE_CYCLES = 1000;

  // request this long before a gate entry is written, for an acknowledge just as it is written
  localparam real STOP_LEAD_NS = 20.0;

  // gate FIFO depth, so the gates of an emission that fit while its read side is frozen
  localparam int FIFO_ENTRIES = 16;

  // spectrum_ready high in at least READY_HIGH_MIN of every READY_WINDOW running cycles
  localparam int READY_WINDOW = (FFT_POINTS == 64) ? 106 : 42;
  localparam int READY_HIGH_MIN = (FFT_POINTS == 64) ? 59 : 27;

  // overload: spectrum_ready high at random in this share of cycles, lower once emissions close up
  localparam int OVERLOAD_HIGH_PERCENT = 45;
  localparam int OVERLOAD_DENSE_PERCENT = 20;

  // The overload must drop more than 127 records, so that RECORD_DROPS carries into bit 7
  localparam int OVERLOAD_DROPS_MIN = 128;

  // shortest emission period that the partitions keep up with, (64 N + 128) clk_dsp cycles, in
  // clk_bf cycles with a small margin
  localparam int DENSE_PERIOD_BF = (64 * FFT_POINTS + 128) / 2 + 12;

  // register map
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
  localparam logic [31:0] ID_VALUE = 32'h5644_5001;
  localparam logic [63:0] DEFAULT_SETTINGS = 64'h212a_0020_0100_0100;

  // case storage
  localparam int STIM_WORDS = 131072;
  localparam int EXPECT_WORDS = 131072;
  localparam int SETTINGS_WORDS = 1024;
  localparam int MAX_SEGMENTS = 4;
  localparam int MAX_EMISSIONS = 64;

  // Latency from the clk_bf edge that closes a gate to its header beat, in clk_dsp edges, when the
  // partition is drained and the port free. A gate that closes after its partition's previous
  // header beat finds the partition drained. The bench skips this many cycles after a reset.
  localparam int RECORD_LATENCY_CYCLES = 145;
  localparam int RESET_QUIET_CYCLES = 80;

  // refresh measurement lead, longer than any partition-to-port latency
  localparam longint REFRESH_LEAD_CYCLES = 512;

  // ports
  logic clk_dsp = 1'b0;
  logic clk_bf = 1'b0;
  logic clk_apb = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;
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
  logic spectrum_ready = 1'b1;
  logic pm_stop_req = 1'b0;
  wire pm_stop_ack;

  vdp_top dut (
    .clk_dsp(clk_dsp),
    .clk_bf(clk_bf),
    .clk_apb(clk_apb),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bf_valid(bf_valid),
    .bf_emission(bf_emission),
    .bf_gate(bf_gate),
    .bf_data(bf_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .spectrum_valid(spectrum_valid),
    .spectrum_first(spectrum_first),
    .spectrum_last(spectrum_last),
    .spectrum_data(spectrum_data),
    .spectrum_ready(spectrum_ready),
    .pm_stop_req(pm_stop_req),
    .pm_stop_ack(pm_stop_ack)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real dsp_period = 8.333;
  int errors = 0;
  bit finished = 1'b0;

  // report a failed check
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // end a run that cannot go on
  task automatic abort_run();
    $display("BENCH FAIL: %0d error(s) in test %s, run stopped", errors, test_name);
    $finish;
  endtask

  function automatic void note(string message);
    $display("[%0.1f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Clocks

  bit dsp_enable = 1'b1;
  bit apb_enable = 1'b1;
  bit scan_running = 1'b0;
  bit bf_stop_random = 1'b0;
  bit bf_stop_marked = 1'b0;
  longint dsp_cycle = 0;
  longint apb_cycle = 0;

  // run clk_dsp, held low while stopped
  initial begin
    #(DSP_PHASE_NS);
    forever begin
      while (!dsp_enable)
        @(dsp_enable);
      clk_dsp = 1'b1;
      #(dsp_period / 2.0);
      clk_dsp = 1'b0;
      #(dsp_period / 2.0);
    end
  end

  // run clk_bf, held low while stopped
  initial begin
    #(BF_PHASE_NS);
    forever begin
      while (bf_stop_random || bf_stop_marked)
        @(bf_stop_random or bf_stop_marked);
      clk_bf = 1'b1;
      #(BF_PERIOD_NS / 2.0);
      clk_bf = 1'b0;
      #(BF_PERIOD_NS / 2.0);
    end
  end

  // run clk_apb, held low while stopped
  initial begin
    #(APB_PHASE_NS);
    forever begin
      while (!apb_enable)
        @(apb_enable);
      clk_apb = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // run scan_clk in the test mode phase only
  initial begin
    forever begin
      while (!scan_running)
        @(scan_running);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_dsp)
    dsp_cycle <= dsp_cycle + 1;

  always @(posedge clk_apb)
    apb_cycle <= apb_cycle + 1;

  // Test cases

  logic [66:0] stim_memory [0:STIM_WORDS-1];
  logic [65:0] expect_memory [0:EXPECT_WORDS-1];
  logic [63:0] settings_memory [0:SETTINGS_WORDS-1];

  int segments = 0;
  string segment_name [MAX_SEGMENTS];
  int stim_base [MAX_SEGMENTS];
  int stim_count [MAX_SEGMENTS];
  int settings_base [MAX_SEGMENTS];
  int settings_count [MAX_SEGMENTS];
  int expected_marker_drops [MAX_SEGMENTS];
  int marker_index [MAX_SEGMENTS][MAX_EMISSIONS];
  int emission_count [MAX_SEGMENTS];
  int last_sample_index [MAX_SEGMENTS][MAX_EMISSIONS];
  int last_valid_index [MAX_SEGMENTS][MAX_EMISSIONS];
  int emission_limit [MAX_SEGMENTS];
  int stim_next_base = 0;
  int settings_next_base = 0;

  // gate closing tag per stimulus word: emission * 128 + gate, or -1
  int close_tag [0:STIM_WORDS-1];

  // expected records, flattened beats, and each partition's list in file order
  logic [63:0] expect_beats [$];
  int record_segment [$];
  int partition_records [4][$];
  int segment_start [MAX_SEGMENTS][4];
  int segment_end [MAX_SEGMENTS][4];
  int segment_next [MAX_SEGMENTS][4];
  int records_loaded = 0;

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // read the marker drop count from the comment lines of an expect file
  function automatic int comment_marker_drops(string name);
    int handle;
    int drops;
    string line;
    drops = 0;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    for (int i = 0; i < 8; i++) begin
      int points;
      int records;
      int found;
      if ($fgets(line, handle) == 0)
        break;
      found = $sscanf(line, "// FFT_POINTS %d, %d records, %d marker drops", points, records, drops);
      if (found == 3)
        break;
      drops = 0;
    end
    $fclose(handle);
    return drops;
  endfunction

  function automatic logic [63:0] settings_of(int segment, int emission);
    int count;
    count = settings_count[segment];
    if (count == 0)
      return DEFAULT_SETTINGS;
    if (emission >= count)
      emission = count - 1;
    return settings_memory[settings_base[segment] + 1 + emission];
  endfunction

  // find emission markers and the word that closes every gate, as the front end does
  function automatic void scan_stimulus(int segment);
    int emission;
    int gate;
    bit open;
    int count;
    int shift;
    int last_open_index;
    logic [66:0] word;

    emission = -1;
    gate = 0;
    open = 1'b0;
    count = 0;
    shift = 2;
    last_open_index = -1;
    for (int e = 0; e < MAX_EMISSIONS; e++) begin
      marker_index[segment][e] = -1;
      last_sample_index[segment][e] = -1;
      last_valid_index[segment][e] = -1;
    end
    for (int i = 0; i < stim_count[segment]; i++) begin
      int address;
      address = stim_base[segment] + 1 + i;
      close_tag[address] = -1;
      word = stim_memory[address];
      if (!word[66])
        continue;
      if (emission >= 0 && emission < MAX_EMISSIONS && !word[65])
        last_valid_index[segment][emission] = i;

      // emission marker closes the open gate and starts gate 0
      if (word[65]) begin
        if (open && last_open_index >= 0)
          close_tag[last_open_index] = emission * 128 + gate;
        emission++;
        if (emission < MAX_EMISSIONS) begin
          marker_index[segment][emission] = i;
          last_valid_index[segment][emission] = i;
        end
        shift = int'(settings_of(segment, emission) >> 60);
        if (shift < 2)
          shift = 2;
        if (shift > 6)
          shift = 6;
        gate = 0;
        open = 1'b1;
        count = 1;
        last_open_index = address;
        continue;
      end
      if (emission < 0)
        continue;

      // gate marker closes the open gate, markers past gate 127 are discarded
      if (word[64]) begin
        if (gate >= 127)
          continue;
        if (open)
          close_tag[last_open_index] = emission * 128 + gate;
        gate++;
        open = 1'b1;
        count = 1;
        last_open_index = address;
        continue;
      end
      if (!open)
        continue;
      count++;
      last_open_index = address;
      if (count == (1 << shift)) begin
        close_tag[address] = emission * 128 + gate;
        open = 1'b0;
        if (gate == 127 && emission < MAX_EMISSIONS)
          last_sample_index[segment][emission] = i;
      end
    end
    emission_count[segment] = emission + 1;
  endfunction

  function automatic bit case_exists(string expect_name);
    return file_exists($sformatf("tests/cases/%s.n%0d.expect.hex", expect_name, FFT_POINTS));
  endfunction

  // load one case as the next segment of expected records, its records from a named expect file
  task automatic load_case(string name, string expect_name = "");
    string stim_file;
    string settings_file;
    string expect_file;
    int segment;
    int records;
    int beats;
    int points;

    segment = segments;
    stim_file = {"tests/cases/", name, ".stim.hex"};
    settings_file = {"tests/cases/", name, ".settings.hex"};
    if (expect_name == "")
      expect_name = name;
    expect_file = $sformatf("tests/cases/%s.n%0d.expect.hex", expect_name, FFT_POINTS);
    if (!file_exists(stim_file) || !file_exists(settings_file) || !file_exists(expect_file)) begin
      fail($sformatf("case %s: missing file (run from the project root; expected %s)", name, expect_file));
      abort_run();
    end
    segment_name[segment] = expect_name;

    // stimulus
    stim_memory[stim_next_base] = '0;
    $readmemh(stim_file, stim_memory, stim_next_base);
    stim_base[segment] = stim_next_base;
    stim_count[segment] = int'(stim_memory[stim_next_base][31:0]);
    expected_marker_drops[segment] = int'(stim_memory[stim_next_base][47:32]);
    if (stim_count[segment] == 0 || stim_next_base + stim_count[segment] + 1 > STIM_WORDS)
      fail($sformatf("case %s: stimulus count %0d does not fit", name, stim_count[segment]));
    stim_next_base += stim_count[segment] + 1;

    // settings
    settings_memory[settings_next_base] = '0;
    $readmemh(settings_file, settings_memory, settings_next_base);
    settings_base[segment] = settings_next_base;
    settings_count[segment] = int'(settings_memory[settings_next_base][31:0]);
    settings_next_base += settings_count[segment] + 1;

    // expected records
    expect_memory[0] = '0;
    $readmemh(expect_file, expect_memory, 0);
    records = int'(expect_memory[0][31:0]);
    beats = int'(expect_memory[0][47:32]);
    points = int'(expect_memory[0][63:48]);
    if (beats != RECORD_BEATS || points != FFT_POINTS || records * beats + 1 > EXPECT_WORDS) begin
      fail($sformatf("case %s: expect file has %0d records of %0d beats at %0d points", name, records, beats, points));
      abort_run();
    end
    for (int p = 0; p < 4; p++)
      segment_start[segment][p] = partition_records[p].size();
    for (int r = 0; r < records; r++) begin
      logic [65:0] header;
      header = expect_memory[1 + r * beats];
      if (!header[65] || !expect_memory[r * beats + beats][64])
        fail($sformatf("case %s: record %0d is not framed", name, r));
      for (int b = 0; b < beats; b++)
        expect_beats.push_back(expect_memory[1 + r * beats + b][63:0]);
      record_segment.push_back(segment);
      partition_records[header[1:0]].push_back(records_loaded);
      records_loaded++;
    end
    for (int p = 0; p < 4; p++) begin
      segment_end[segment][p] = partition_records[p].size();
      segment_next[segment][p] = segment_start[segment][p];
    end
    emission_limit[segment] = 1 << 20;
    segments++;
    scan_stimulus(segment);
    if (expected_marker_drops[segment] == 0)
      expected_marker_drops[segment] = comment_marker_drops(expect_file);
    note($sformatf("case %s: %0d stimulus cycles, %0d emissions, %0d records", name, stim_count[segment],
                   emission_count[segment], records));
  endtask

  // Beamformer stream

  bit stim_playing = 1'b0;
  int play_end = 0;
  int stim_segment = 0;
  int stim_index = 0;
  int stim_emission = -1;
  int stop_after_index = -1;
  int inject_markers = 0;
  int dense_period = 0;
  longint bf_cycle = 0;
  longint marker_bf_cycle = 0;
  event stim_marked_stop;
  longint arrival_cycle [int];

  // skip the idle tail of an emission once dense_period clk_bf cycles have passed since its marker
  function automatic void skip_idle_tail();
    int emission;
    int next_marker;
    emission = stim_emission;
    if (dense_period == 0 || emission < 0 || emission + 1 >= emission_count[stim_segment] ||
        emission + 1 >= MAX_EMISSIONS)
      return;
    next_marker = marker_index[stim_segment][emission + 1];
    if (stim_index > last_valid_index[stim_segment][emission] && stim_index < next_marker &&
        next_marker < play_end && bf_cycle - marker_bf_cycle >= dense_period)
      stim_index = next_marker;
  endfunction

  // drive one stimulus word per clk_bf cycle
  always @(posedge clk_bf) begin
    #(BF_DRIVE_NS);
    bf_cycle++;

    // hold clk_bf low right after the edge that took the marked sample
    if (stim_playing && stop_after_index >= 0 && stim_index == stop_after_index + 1) begin
      stop_after_index = -1;
      bf_stop_marked = 1'b1;
      -> stim_marked_stop;
    end

    if (inject_markers > 0) begin
      inject_markers--;
      bf_valid = 1'b1;
      bf_emission = 1'b1;
      bf_gate = 1'b1;
      bf_data = {$urandom, $urandom};
    end else if (stim_playing && stim_index < play_end) begin
      int address;
      logic [66:0] word;
      skip_idle_tail();
      address = stim_base[stim_segment] + 1 + stim_index;
      word = stim_memory[address];
      bf_valid = word[66];
      bf_emission = word[65];
      bf_gate = word[64];
      bf_data = word[63:0];
      if (word[66] && word[65]) begin
        stim_emission++;
        marker_bf_cycle = bf_cycle;
      end
      if (close_tag[address] >= 0)
        arrival_cycle[stim_segment * 65536 + close_tag[address]] = dsp_cycle;
      stim_index++;
    end else begin
      bf_valid = 1'b0;
      bf_emission = 1'b0;
      bf_gate = 1'b0;
      bf_data = '0;
    end
  end

  // play a case up to the last sample of its last emission
  task automatic play_segment(int segment);
    int last;
    last = emission_count[segment] - 1;
    if (last > emission_limit[segment])
      last = emission_limit[segment];
    play_end = stim_count[segment];
    if (last >= 0 && last < MAX_EMISSIONS)
      play_end = last_valid_index[segment][last] + 1;
    stim_segment = segment;
    stim_index = 0;
    stim_emission = -1;
    stim_playing = 1'b1;
  endtask

  function automatic bit stim_done();
    return !stim_playing || stim_index >= play_end;
  endfunction

  // wait until the stream reaches a word of the playing case
  task automatic wait_stim_index(int index);
    while (stim_playing && stim_index < index)
      @(posedge clk_bf);
  endtask

  // Record checking

  int current_segment = 0;
  int alternative_segment = -1;
  int cut_emission = -1;
  int records_cut_by_overflow = 0;
  int old_segment = -1;
  bit old_allowed [4];
  bit drops_allowed = 1'b0;
  int records_received = 0;
  int records_dropped = 0;
  int records_cut = 0;
  int records_wrong = 0;
  int records_old_after_reset = 0;
  int records_repeated = 0;
  int records_lost = 0;
  longint last_beat_cycle = 0;
  logic [63:0] open_beats [$];
  event record_event;

  // FIGURE refresh_cycles is 32 times the mean interval, in clk_dsp cycles, between successive
  // records of one partition (gates with the same gate mod 4) at the port. The port is the only
  // place a record can be seen, so an interval counts only while the partition's input is
  // pending: the later record's gate must have closed at the beamformer input at least
  // REFRESH_LEAD_CYCLES before the earlier record left. That lead is longer than the path from a
  // partition's last read of a gate to its record on the port, so the partition had the next
  // gate queued when it finished the previous one.
  longint partition_last_out [4];
  longint partition_last_first [4] = '{default: 0};
  longint record_first_cycle = 0;
  longint previous_record_end = 0;
  longint latency_quiet_from = 0;
  int latency_checked = 0;
  int records_late = 0;
  int partition_last_id [4];
  longint refresh_sum = 0;
  int refresh_count = 0;
  longint refresh_shortest = 1 << 30;
  longint refresh_longest = 0;
  bit refresh_enable = 1'b0;

  function automatic logic [15:0] record_key(int id);
    return expect_beats[id * RECORD_BEATS][15:0];
  endfunction

  function automatic int record_emission(int id);
    return int'(expect_beats[id * RECORD_BEATS][15:8]);
  endfunction

  function automatic int record_gate(int id);
    return int'(expect_beats[id * RECORD_BEATS][6:0]);
  endfunction

  function automatic bit record_expected(int id);
    return record_emission(id) <= emission_limit[record_segment[id]];
  endfunction

  // has a given record of a case been received
  function automatic bit record_received(int segment, int emission, int gate);
    int p;
    p = gate % 4;
    for (int i = segment_start[segment][p]; i < segment_next[segment][p]; i++)
      if (record_emission(partition_records[p][i]) == emission && record_gate(partition_records[p][i]) == gate)
        return 1'b1;
    return 1'b0;
  endfunction

  // every expected record of the current case received
  function automatic bit segment_complete();
    for (int p = 0; p < 4; p++) begin
      int index;
      index = segment_next[current_segment][p];
      if (index < segment_end[current_segment][p] && record_expected(partition_records[p][index]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // compare the received beats with one expected record
  function automatic bit record_matches(int id, int beats, bit report);
    for (int b = 0; b < beats; b++) begin
      if (open_beats[b] !== expect_beats[id * RECORD_BEATS + b]) begin
        if (report)
          fail($sformatf("record gate %0d refresh %0d (%s): beat %0d is %h, expected %h", record_gate(id),
                         record_emission(id), segment_name[record_segment[id]], b, open_beats[b],
                         expect_beats[id * RECORD_BEATS + b]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Check the header beat against the latency bound when the gate found its partition drained and
  // the port free. The arrival cycle is taken as the closing word is driven, one or two clk_dsp
  // edges before the clk_bf edge that closes the gate, so the check allows one edge more.
  function automatic void check_latency(int p, int id);
    int key;
    int previous;
    longint arrival;
    longint latency;
    key = record_segment[id] * 65536 + record_emission(id) * 128 + record_gate(id);
    if (!arrival_cycle.exists(key) || overflow_expected || cut_emission >= 0)
      return;
    arrival = arrival_cycle[key];
    if (arrival < latency_quiet_from || arrival < partition_last_first[p])
      return;

    // a gate after a gap waits while the dealer fills the gates left out
    if (record_gate(id) > 0)
      previous = key - 1;
    else if (record_emission(id) > 0)
      previous = key - 128 + GATES - 1;
    else
      previous = key;
    if (!arrival_cycle.exists(previous) || arrival_cycle[previous] < latency_quiet_from)
      return;

    latency = record_first_cycle - arrival;
    latency_checked++;
    if ($test$plusargs("trace_latency"))
      note($sformatf("latency p %0d gate %0d emission %0d: %0d cycles, %0d after the port's last beat", p,
                     record_gate(id), record_emission(id), latency, record_first_cycle - previous_record_end));
    if (latency > RECORD_LATENCY_CYCLES + 1 && record_first_cycle != previous_record_end + 1) begin
      fail($sformatf("record gate %0d refresh %0d left %0d clk_dsp cycles after its gate closed, more than %0d + 1",
                     record_gate(id), record_emission(id), latency, RECORD_LATENCY_CYCLES));
      records_late++;
    end
  endfunction

  // take the next record of a partition, measuring the refresh interval
  function automatic void accept_record(int p, int id);
    int segment;
    segment = record_segment[id];
    if (refresh_enable && partition_last_id[p] >= 0) begin
      longint arrival;
      int key;
      key = segment * 65536 + record_emission(id) * 128 + record_gate(id);
      if (arrival_cycle.exists(key)) begin
        arrival = arrival_cycle[key];
        if (arrival + REFRESH_LEAD_CYCLES <= partition_last_out[p]) begin
          longint interval;
          interval = dsp_cycle - partition_last_out[p];
          refresh_sum += interval;
          refresh_count++;
          if (interval < refresh_shortest)
            refresh_shortest = interval;
          if (interval > refresh_longest)
            refresh_longest = interval;
          if ($test$plusargs("trace_refresh") && interval != 2 * FFT_POINTS)
            note($sformatf("partition %0d gate %0d emission %0d interval %0d", p, record_gate(id),
                           record_emission(id), interval));
        end
      end
    end
    check_latency(p, id);
    partition_last_first[p] = record_first_cycle;
    partition_last_out[p] = dsp_cycle;
    partition_last_id[p] = id;
    records_received++;
  endfunction

  // Records of one partition leave in the order the partition processed them, so each partition's
  // records are matched in the order of the case file. The order between partitions is free.
  function automatic void check_record();
    logic [15:0] key;
    int p;
    int segment;
    int index;
    int id;

    key = open_beats[0][15:0];
    p = int'(open_beats[0][1:0]);

    // a record of the case before a reset that leaves the lanes running
    if (old_segment >= 0 && old_allowed[p] && segment_next[old_segment][p] < segment_end[old_segment][p]) begin
      id = partition_records[p][segment_next[old_segment][p]];
      if (record_key(id) == key) begin
        if (!record_matches(id, RECORD_BEATS, 1'b1))
          records_wrong++;
        segment_next[old_segment][p]++;
        records_old_after_reset++;
        accept_record(p, id);
        return;
      end
    end
    old_allowed[p] = 1'b0;

    // settle which of two possible cases follows a reset by the first record that matches one
    if (alternative_segment >= 0) begin
      index = segment_next[alternative_segment][p];
      if (index < segment_end[alternative_segment][p]) begin
        id = partition_records[p][index];
        if (record_key(id) == key && record_matches(id, RECORD_BEATS, 1'b0)) begin
          note($sformatf("records follow case %s", segment_name[alternative_segment]));
          current_segment = alternative_segment;
        end
      end
      alternative_segment = -1;
    end

    // the next record of this partition in the current case
    segment = current_segment;
    index = segment_next[segment][p];
    if (index >= segment_end[segment][p]) begin
      fail($sformatf("unexpected record gate %0d refresh %0d: partition %0d has no more records in case %s",
                     key[6:0], key[15:8], p, segment_name[segment]));
      records_wrong++;
      return;
    end
    id = partition_records[p][index];
    if (record_key(id) != key) begin
      int found;
      found = -1;
      for (int j = index + 1; j < segment_end[segment][p]; j++) begin
        if (record_key(partition_records[p][j]) == key) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        for (int j = segment_start[segment][p]; j < index; j++)
          if (record_key(partition_records[p][j]) == key)
            found = j;
        if (found >= 0) begin
          fail($sformatf("record gate %0d refresh %0d repeated", key[6:0], key[15:8]));
          records_repeated++;
        end else begin
          fail($sformatf("unexpected record gate %0d refresh %0d, expected gate %0d refresh %0d next", key[6:0],
                         key[15:8], record_gate(id), record_emission(id)));
          records_wrong++;
        end
        return;
      end
      if (cut_emission >= 0 && overflow_cut_only(p, index, found)) begin
        records_cut_by_overflow += found - index;
      end else if (drops_allowed) begin
        records_dropped += found - index;
      end else begin
        fail($sformatf("record gate %0d refresh %0d arrived, %0d record(s) of partition %0d before it were lost (gate %0d refresh %0d first)",
                       key[6:0], key[15:8], found - index, p, record_gate(id), record_emission(id)));
        records_lost += found - index;
      end
      index = found;
      id = partition_records[p][index];
    end
    if (cut_emission >= 0 && record_emission(id) > cut_emission && record_gate(id) >= FIFO_ENTRIES) begin
      if (int'(open_beats[0][62:56]) != record_emission(id) - cut_emission) begin
        fail($sformatf("record gate %0d refresh %0d after the overflow has history %0d, expected %0d", key[6:0],
                       key[15:8], open_beats[0][62:56], record_emission(id) - cut_emission));
        records_wrong++;
      end
    end else if (!record_matches(id, RECORD_BEATS, 1'b1)) begin
      records_wrong++;
    end
    segment_next[segment][p] = index + 1;
    accept_record(p, id);
  endfunction

  // expected records of the cut emission past the FIFO depth
  function automatic int count_cut_records();
    int count;
    count = 0;
    for (int p = 0; p < 4; p++)
      for (int i = segment_start[current_segment][p]; i < segment_end[current_segment][p]; i++)
        if (record_emission(partition_records[p][i]) == cut_emission &&
            record_gate(partition_records[p][i]) >= FIFO_ENTRIES)
          count++;
    return count;
  endfunction

  // are the skipped records all gates of the cut emission past the FIFO depth
  function automatic bit overflow_cut_only(int p, int from, int to);
    for (int j = from; j < to; j++) begin
      int id;
      id = partition_records[p][j];
      if (record_emission(id) != cut_emission || record_gate(id) < FIFO_ENTRIES)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // discard a record cut by a reset of clk_dsp, its beats must still be right
  function automatic void cut_open_record();
    int p;
    int id;
    if (open_beats.size() == 0)
      return;
    p = int'(open_beats[0][1:0]);
    records_cut++;
    for (int s = 0; s < segments; s++) begin
      int index;
      index = segment_next[s][p];
      if (index < segment_end[s][p]) begin
        id = partition_records[p][index];
        if (record_key(id) == open_beats[0][15:0]) begin
          if (!record_matches(id, open_beats.size(), 1'b1))
            records_wrong++;
          open_beats.delete();
          return;
        end
      end
    end
    fail($sformatf("record cut by a reset was not the next record of partition %0d (gate %0d refresh %0d)", p,
                   open_beats[0][6:0], open_beats[0][15:8]));
    open_beats.delete();
  endfunction

  // After a reset the bench accepts, for each partition, the next records of the case played
  // before it, in order and unchanged, and then every record of the case played after it, none
  // missing. A clk_bf reset leaves the lanes running and lets each partition finish the gate in
  // progress, so old records may still follow it until the partition's first new record. A
  // clk_dsp or chip reset clears the partitions, lanes and output queue, so no old record may
  // follow once the reset is seen. The old records that never come (queued gates, gate FIFO
  // entries, a record cut on the port) are lost to the reset as the specification allows, and
  // the beats of a cut record must still match. A clk_apb reset loses no record.
  function automatic void begin_segment(int segment, bit keep_old);
    old_segment = keep_old ? current_segment : -1;
    for (int p = 0; p < 4; p++) begin
      old_allowed[p] = keep_old;
      partition_last_id[p] = -1;
    end
    current_segment = segment;
  endfunction

  // Port monitors

  bit monitor_enable = 1'b0;
  bit dsp_reset_window = 1'b0;
  bit dsp_in_reset = 1'b0;
  bit soft_reset_running = 1'b0;
  bit held_valid = 1'b0;
  logic [65:0] held_beat = '0;
  longint beats_total = 0;
  longint last_beat_cycle_before = 0;

  // spectrum port: handshake, framing and stop acknowledge
  always @(posedge clk_dsp) begin
    if (monitor_enable) begin
      if (held_valid && !dsp_reset_window) begin
        if (spectrum_valid !== 1'b1)
          fail("spectrum_valid fell while spectrum_ready was low");
        else if ({spectrum_first, spectrum_last, spectrum_data} !== held_beat)
          fail("spectrum beat changed while spectrum_ready was low");
      end
      if (pm_stop_ack === 1'b1 && spectrum_valid !== 1'b0)
        fail("pm_stop_ack high with spectrum_valid high");
      if ((!rst_n || dsp_in_reset) && spectrum_valid !== 1'b0)
        fail("spectrum_valid high while clk_dsp is in reset");
      if ($isunknown({spectrum_valid, pm_stop_ack}))
        fail("spectrum_valid or pm_stop_ack unknown");
      if (!test_mode && scan_out !== '0)
        fail($sformatf("scan_out is %h in func, expected 0", scan_out));

      // transfer
      if (spectrum_valid === 1'b1 && spectrum_ready) begin
        beats_total++;
        last_beat_cycle_before = last_beat_cycle;
        last_beat_cycle = dsp_cycle;
        if ($isunknown({spectrum_first, spectrum_last, spectrum_data}))
          fail("unknown bits in a transferred beat");
        if (spectrum_first) begin
          previous_record_end = last_beat_cycle_before;
          record_first_cycle = dsp_cycle;
          if (open_beats.size() != 0) begin
            fail($sformatf("spectrum_first after %0d beats of a record without spectrum_last", open_beats.size()));
            open_beats.delete();
          end
        end
        if (!spectrum_first && open_beats.size() == 0) begin
          fail("beat without a header (spectrum_first low outside a record)");
        end else begin
          open_beats.push_back(spectrum_data);
          if (spectrum_last) begin
            if (open_beats.size() != RECORD_BEATS)
              fail($sformatf("record of %0d beats, expected %0d", open_beats.size(), RECORD_BEATS));
            else
              check_record();
            open_beats.delete();
            -> record_event;
          end else if (open_beats.size() >= RECORD_BEATS) begin
            fail($sformatf("no spectrum_last on beat %0d", open_beats.size() - 1));
            open_beats.delete();
          end
        end
      end
      held_valid = (spectrum_valid === 1'b1) && !spectrum_ready;
      held_beat = {spectrum_first, spectrum_last, spectrum_data};
    end
  end

  // restart the latency check's quiet window during backpressure, stops and resets
  always @(posedge clk_dsp) begin
    if (!rst_n || dsp_in_reset || dsp_reset_window || soft_reset_running)
      latency_quiet_from = dsp_cycle + RESET_QUIET_CYCLES;
    else if (!spectrum_ready || pm_stop_req || pm_stop_ack || bf_stop_random || bf_stop_marked)
      latency_quiet_from = dsp_cycle + 1;
  end

  // APB port: no ready while the chip reset is asserted
  always @(posedge clk_apb) begin
    if (monitor_enable && !rst_n && apb_pready !== 1'b0)
      fail("apb_pready high while rst_n is asserted");
  end

  // spectrum_ready patterns: 0 always high, 1 random at the duty floor, 2 random below it, 3 low
  // then high in each READY_WINDOW cycles, ready_pattern_high of them high
  int ready_mode = 0;
  int ready_high_count = 0;
  int ready_high_fewest = READY_WINDOW;
  int ready_pattern_high = READY_HIGH_MIN;
  int overload_percent = OVERLOAD_HIGH_PERCENT;

  // drive spectrum_ready a little after each clk_dsp edge
  initial begin
    bit history [READY_WINDOW];
    int position;
    for (int i = 0; i < READY_WINDOW; i++)
      history[i] = 1'b1;
    ready_high_count = READY_WINDOW;
    position = 0;
    forever begin
      bit ready;
      @(posedge clk_dsp);
      #(DSP_DRIVE_NS);

      // keep every window of READY_WINDOW cycles at READY_HIGH_MIN high or more
      case (ready_mode)
        1: ready = ($urandom_range(99) < 35) ? 1'b1 : 1'b0;
        2: ready = ($urandom_range(99) < overload_percent) ? 1'b1 : 1'b0;
        3: ready = (position >= READY_WINDOW - ready_pattern_high) ? 1'b1 : 1'b0;
        default: ready = 1'b1;
      endcase
      if (ready_mode == 1 && !ready && ready_high_count - int'(history[position]) < READY_HIGH_MIN)
        ready = 1'b1;
      ready_high_count += int'(ready) - int'(history[position]);
      if (ready_high_count < ready_high_fewest)
        ready_high_fewest = ready_high_count;
      history[position] = ready;
      position = (position + 1) % READY_WINDOW;
      spectrum_ready = ready;
    end
  end

  // APB master

  real apb_done_time = -1000.0;

  // the register file's clock: clk_apb, or scan_clk through its root mux in test mode
  task automatic apb_edge();
    if (test_mode)
      @(posedge scan_clk);
    else
      @(posedge clk_apb);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int stall);
    // start in the cycle right after the previous transfer, or at the next edge
    if ($realtime - apb_done_time > (test_mode ? SCAN_PERIOD_NS : APB_PERIOD_NS) / 2.0) begin
      apb_edge();
      #(APB_DRIVE_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    apb_edge();
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    stall = 0;
    forever begin
      apb_edge();
      if (apb_pready === 1'b1)
        break;
      stall++;
      if (stall > 100000) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_done_time = $realtime;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int stall;
    apb_transfer(1'b1, address, data, read_data, error, stall);
    if (error)
      fail($sformatf("APB write to %h answered pslverr", address));
    if (stall != 0)
      fail($sformatf("APB write to %h waited %0d cycles outside a clk_apb reset", address, stall));
    if (read_data !== 32'h0)
      fail($sformatf("apb_prdata is %h during a write, expected 0", read_data));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    int stall;
    apb_transfer(1'b0, address, '0, data, error, stall);
    if (error)
      fail($sformatf("APB read of %h answered pslverr", address));
    if (stall != 0)
      fail($sformatf("APB read of %h waited %0d cycles outside a clk_apb reset", address, stall));
    if ($isunknown(data))
      fail($sformatf("APB read of %h returned unknown bits", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  // write the registers of one settings word
  task automatic write_settings(logic [63:0] word, bit bf_part, bit dsp_part);
    if (bf_part)
      apb_write(ADDRESS_GATE_SHIFT, {29'd0, word[62:60]});
    if (dsp_part) begin
      apb_write(ADDRESS_WINDOW, {30'd0, word[57:56]});
      apb_write(ADDRESS_SCALE, {26'd0, word[53:48]});
      apb_write(ADDRESS_LOG_OFFSET, {23'd0, word[40:32]});
      apb_write(ADDRESS_KZ, {16'd0, word[31:16]});
      apb_write(ADDRESS_KX, {16'd0, word[15:0]});
    end
  endtask

  task automatic expect_settings(logic [63:0] word, string what);
    apb_expect(ADDRESS_GATE_SHIFT, 32'h7, {29'd0, word[62:60]}, what);
    apb_expect(ADDRESS_WINDOW, 32'h3, {30'd0, word[57:56]}, what);
    apb_expect(ADDRESS_SCALE, 32'h3f, {26'd0, word[53:48]}, what);
    apb_expect(ADDRESS_LOG_OFFSET, 32'h1ff, {23'd0, word[40:32]}, what);
    apb_expect(ADDRESS_KZ, 32'hffff, {16'd0, word[31:16]}, what);
    apb_expect(ADDRESS_KX, 32'hffff, {16'd0, word[15:0]}, what);
  endtask

  // wait until no settings transfer is pending and no domain is in reset
  task automatic wait_settings_settled(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDRESS_STATUS, status);
      if (status[3:0] == 4'b0000)
        break;
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        break;
      end
    end

    // let the last held copy cross after its capture
    #(400.0);
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    apb_read(address, data);
    value = int'(data[15:0]);
  endtask

  // Resets

  // drop the records cut by a clk_dsp reset and the case before it
  function automatic void enter_dsp_reset(bit keep_old);
    cut_open_record();
    if (!keep_old)
      old_segment = -1;
  endfunction

  // start a soft reset and return in the cycle after RESET reads idle again
  task automatic soft_reset(logic [2:0] domains, int new_segment, bit keep_old, logic [63:0] pulse_settings,
                            bit write_inside, int markers_inside, int markers_after, output int pulse_cycles);
    logic [31:0] data;
    bit error;
    int stall;
    longint start_cycle;
    bit entered;

    if (domains[0])
      dsp_reset_window = 1'b1;
    soft_reset_running = 1'b1;
    apb_write(ADDRESS_RESET, {29'd0, domains});
    start_cycle = apb_cycle;

    // records may still finish until the pulse is seen running
    if (new_segment >= 0)
      begin_segment(new_segment, 1'b1);
    entered = 1'b0;

    // write settings inside the pulse, the first one confirmed inside
    if (write_inside) begin
      if (domains[0])
        apb_write(ADDRESS_WINDOW, {30'd0, pulse_settings[57:56]});
      else
        apb_write(ADDRESS_GATE_SHIFT, {29'd0, pulse_settings[62:60]});
      apb_transfer(1'b0, ADDRESS_RESET, '0, data, error, stall);
      if ((data[2:0] & domains) == 3'b000)
        fail($sformatf("soft reset %b ended before the write inside it (%0d clk_apb cycles)", domains,
                       apb_cycle - start_cycle));
      inject_markers = markers_inside;

      // STATUS shows the domain in reset while its pulse runs
      if (domains[1:0] != 2'b00) begin
        apb_read(ADDRESS_STATUS, data);
        if ((domains[0] && !data[2]) || (domains[1] && !data[3]))
          fail($sformatf("STATUS reads %h inside a soft reset %b", data, domains));
      end
      write_settings(pulse_settings, domains[1] && domains[0], domains[0]);
    end

    // poll back to back until the pulse ends
    forever begin
      apb_transfer(1'b0, ADDRESS_RESET, '0, data, error, stall);
      if ((data[2:0] & domains) == 3'b000)
        break;
      if (domains[0]) begin
        dsp_in_reset = 1'b1;
        if (!entered)
          enter_dsp_reset(keep_old);
        entered = 1'b1;
      end
      if (apb_cycle - start_cycle > 100000) begin
        fail("soft reset pulse never ends");
        break;
      end
    end
    inject_markers = markers_after;
    dsp_in_reset = 1'b0;
    soft_reset_running = 1'b0;
    if (domains[0] && !entered)
      enter_dsp_reset(keep_old);
    pulse_cycles = int'(apb_cycle - start_cycle);
    if (pulse_cycles < SOFT_RESET_APB_CYCLES)
      fail($sformatf("soft reset %b lasted about %0d clk_apb cycles, shorter than %0d", domains, pulse_cycles,
                     SOFT_RESET_APB_CYCLES));
  endtask

  task automatic chip_reset(real length_ns);
    dsp_reset_window = 1'b1;
    cut_open_record();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The test mode phase has no input, so nothing may leave the spectrum port once its reset is over
  always @(posedge scan_clk) begin
    if (test_mode && rst_n && (spectrum_valid !== 1'b0 || pm_stop_ack !== 1'b0))
      fail($sformatf("spectrum_valid %b, pm_stop_ack %b in test mode without input", spectrum_valid, pm_stop_ack));
  end

  // Run every domain on scan_clk through the root muxes with test_mode high and scan_en low. The
  // functional clocks are held low while test_mode changes, so that no root mux makes an edge.
  task automatic scan_clock_phase();
    logic [31:0] data;
    logic [63:0] other;
    bit error;
    int stall;

    note("test_mode high: every domain on scan_clk");
    rst_n = 1'b0;
    dsp_enable = 1'b0;
    bf_stop_random = 1'b1;
    apb_enable = 1'b0;
    #(APB_PERIOD_NS);
    test_mode = 1'b1;
    #(CHIP_RESET_NS);
    rst_n = 1'b1;
    #(CHIP_RESET_NS);

    // the reset pin reaches every domain past its synchronizer
    rst_n = 1'b0;
    #(CHIP_RESET_NS);
    rst_n = 1'b1;
    scan_running = 1'b1;
    apb_transfer(1'b0, ADDRESS_ID, '0, data, error, stall);
    if (data !== ID_VALUE || error || stall != 0)
      fail($sformatf("ID reads %h with pslverr %b after waiting %0d cycles in test mode", data, error, stall));
    expect_settings(DEFAULT_SETTINGS, "reset values in test mode");

    // settings reach clk_dsp and clk_bf and STATUS clears only while both domains are clocked
    other = DEFAULT_SETTINGS;
    other[62:60] = 3'd6;
    other[59:56] = 4'd2;
    write_settings(other, 1'b1, 1'b1);
    wait_settings_settled("in test mode");
    expect_settings(other, "written in test mode");

    // test_mode masks every soft reset
    apb_write(ADDRESS_RESET, 32'd7);
    apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, stall);
    if (data[3:0] !== 4'b0000 || stall != 0)
      fail($sformatf("STATUS reads %h after waiting %0d cycles inside soft reset pulses in test mode", data, stall));
    expect_settings(other, "after soft resets in test mode");
    do
      apb_transfer(1'b0, ADDRESS_RESET, '0, data, error, stall);
    while (data[2:0] != 3'b000 && stall == 0);

    // The reset above came with scan_clk stopped, so a flop that it misses still holds its start
    // value (all ones in the chip reset run). Idle long enough for a gate to reach the port.
    repeat (TEST_IDLE_CYCLES)
      @(posedge scan_clk);

    // back to func with every clock held low
    @(negedge scan_clk);
    scan_running = 1'b0;
    #(SCAN_PERIOD_NS);
    test_mode = 1'b0;
    dsp_enable = 1'b1;
    bf_stop_random = 1'b0;
    apb_enable = 1'b1;
    note("test_mode low again");
  endtask

  // wait for the first edge of a clock strictly after a time, as a flop on that clock sees a change made then
  task automatic bf_edge_after(real time_ns);
    do
      @(posedge clk_bf);
    while ($realtime <= time_ns);
  endtask

  task automatic dsp_edge_after(real time_ns);
    do
      @(posedge clk_dsp);
    while ($realtime <= time_ns);
  endtask

  real first_marker_ns = 0.0;

  // Send the first emission marker of a case on the first clk_bf edge that can take it after rst_n
  // rises, the later of the restart's edge and the gate FIFO clear's edge.
  task automatic send_first_marker(int segment);
    real released_ns;
    real restart_ns;
    real clear_ns;

    released_ns = $realtime;
    fork
      begin
        repeat (RESTART_ACKNOWLEDGE_DSP_EDGES)
          dsp_edge_after(released_ns);
        bf_edge_after($realtime);
        restart_ns = $realtime + (RESTART_MARKER_BF_EDGES - 1) * BF_PERIOD_NS;
      end
      begin
        repeat (CLEAR_ACKNOWLEDGE_BF_EDGES)
          bf_edge_after(released_ns);
        repeat (CLEAR_RELEASE_DSP_EDGES)
          dsp_edge_after($realtime);
        bf_edge_after($realtime);
        clear_ns = $realtime + (CLEAR_MARKER_BF_EDGES - 1) * BF_PERIOD_NS;
      end
    join
    first_marker_ns = (restart_ns > clear_ns) ? restart_ns : clear_ns;

    // load the marker word after the edge before that one
    do
      @(posedge clk_bf);
    while ($realtime < first_marker_ns - 1.5 * BF_PERIOD_NS);
    stim_index = marker_index[segment][0];
    note($sformatf("first emission marker on the clk_bf edge at %0.3f ns, %0.3f ns after rst_n rose (restart %0.3f, clear %0.3f)",
                   first_marker_ns, first_marker_ns - released_ns, restart_ns - released_ns, clear_ns - released_ns));
  endtask

  // leave the clk_dsp reset window once the domain has settled
  task automatic close_dsp_reset_window();
    repeat (8)
      @(posedge clk_dsp);
    dsp_reset_window = 1'b0;
  endtask

  // Power-manager stops of clk_dsp and stops of clk_bf

  int dsp_stops = 0;
  int bf_stops = 0;
  bit stop_past_bound = 1'b0;
  real stop_acknowledged_ns = 0.0;
  real stop_frozen_ns = 0.0;

  // handshake figures of the current run
  bit request_waiting = 1'b0;
  int request_edges = 0;
  int request_ready_waits = 0;
  int acknowledge_edges_longest = 0;
  int acknowledge_waits_most = 0;
  real acknowledge_rise_ns = 0.0;
  int acknowledge_emission = 0;
  bit acknowledge_before = 1'b0;
  longint acknowledge_fall_edge = -1;
  longint running_fewest = -1;
  real stop_longest_ns = 0.0;
  real frozen_ns [MAX_EMISSIONS];

  // a new request: count clk_dsp edges until the acknowledge
  always @(posedge pm_stop_req) begin
    request_edges = 0;
    request_ready_waits = 0;
    request_waiting = 1'b1;
  end

  always @(posedge pm_stop_ack) begin
    acknowledge_rise_ns = $realtime;
    acknowledge_emission = (stim_emission < 0) ? 0 : stim_emission;
    if (acknowledge_emission >= MAX_EMISSIONS)
      acknowledge_emission = MAX_EMISSIONS - 1;
  end

  // Frozen time runs from the acknowledge to the first running edge, which follows the edge that
  // drops the acknowledge
  always @(negedge pm_stop_ack) begin
    if (rst_n && !dsp_in_reset && !dsp_reset_window)
      frozen_ns[acknowledge_emission] += $realtime + dsp_period - acknowledge_rise_ns;
  end

  // stop length from the acknowledge to the release
  always @(negedge pm_stop_req) begin
    request_waiting = 1'b0;
    if (pm_stop_ack === 1'b1) begin
      real length;
      length = $realtime - acknowledge_rise_ns;
      if (length > stop_longest_ns)
        stop_longest_ns = length;
      if (!stop_past_bound && length > STOP_MAX_NS + 0.001)
        fail($sformatf("bench held a stop for %0.3f ns, beyond the stated %0.1f ns", length, STOP_MAX_NS));
    end
  end

  // The acknowledge must follow the request within STOP_ACKNOWLEDGE_CYCLES edges, plus one for every
  // cycle in which the shown beat waited for spectrum_ready. Values are those before the edge, so an
  // acknowledge seen here rose on the previous edge, which was counted.
  always @(posedge clk_dsp) begin
    if (request_waiting && pm_stop_ack === 1'b1) begin
      request_waiting = 1'b0;
      if (request_edges - request_ready_waits > acknowledge_edges_longest)
        acknowledge_edges_longest = request_edges - request_ready_waits;
      if (request_ready_waits > acknowledge_waits_most)
        acknowledge_waits_most = request_ready_waits;
      if (request_edges - request_ready_waits > STOP_ACKNOWLEDGE_CYCLES)
        fail($sformatf("pm_stop_ack rose %0d clk_dsp edges after pm_stop_req, %0d of them waiting for spectrum_ready, more than %0d + %0d",
                       request_edges, request_ready_waits, STOP_ACKNOWLEDGE_CYCLES, request_ready_waits));
    end else if (request_waiting) begin
      request_edges++;
      if (spectrum_valid === 1'b1 && spectrum_ready !== 1'b1)
        request_ready_waits++;
    end

    // running cycles from the fall of the acknowledge to its next rise
    if (pm_stop_ack === 1'b1 && !acknowledge_before && acknowledge_fall_edge >= 0)
      if (running_fewest < 0 || dsp_cycle - acknowledge_fall_edge < running_fewest)
        running_fewest = dsp_cycle - acknowledge_fall_edge;
    if (pm_stop_ack !== 1'b1 && acknowledge_before)
      acknowledge_fall_edge = dsp_cycle;
    acknowledge_before = (pm_stop_ack === 1'b1);
  end

  // Stop clk_dsp through the handshake: request, acknowledge, blocked edges, clock held low,
  // running edges, and the release length_ns after the acknowledge rose. The clock restarts half a
  // cycle off the release, so that no edge meets it.
  task automatic dsp_stop(real length_ns, int blocked_before, int running_after);
    int waited;
    real acknowledged;
    real stopped_ns;

    pm_stop_req = 1'b1;
    waited = 0;
    while (pm_stop_ack !== 1'b1 && waited < 400) begin
      @(posedge clk_dsp or posedge pm_stop_ack);
      if (pm_stop_ack !== 1'b1)
        waited++;
    end
    if (pm_stop_ack !== 1'b1) begin
      fail("pm_stop_ack does not rise within 400 clk_dsp cycles");
      pm_stop_req = 1'b0;
      return;
    end
    acknowledged = $realtime;
    stop_acknowledged_ns = acknowledged;

    // hold clk_dsp low for the time that the blocked and running edges leave
    repeat (blocked_before)
      @(posedge clk_dsp);
    stopped_ns = acknowledged + length_ns - $realtime - 1.0 - (running_after + 1.5) * dsp_period;
    if (stopped_ns > dsp_period) begin
      #(1.0);
      dsp_enable = 1'b0;
      #(stopped_ns);
      dsp_enable = 1'b1;
      repeat (running_after)
        @(posedge clk_dsp);
    end
    if (acknowledged + length_ns > $realtime)
      #(acknowledged + length_ns - $realtime);
    pm_stop_req = 1'b0;

    // the acknowledge falls three edges after the release
    waited = 0;
    while (pm_stop_ack !== 1'b0 && waited < 400) begin
      @(posedge clk_dsp or negedge pm_stop_ack);
      if (pm_stop_ack !== 1'b0)
        waited++;
    end
    if (waited > 3)
      fail($sformatf("pm_stop_ack fell %0d clk_dsp edges after pm_stop_req", waited));
    stop_frozen_ns = $realtime + dsp_period - acknowledged;
    dsp_stops++;
  endtask

  // round a time for a figure line
  function automatic int whole_ns(real value);
    return int'($floor(value + 0.5));
  endfunction

  // largest frozen time in one emission period
  function automatic real frozen_most();
    real most;
    most = 0.0;
    for (int e = 0; e < MAX_EMISSIONS; e++)
      if (frozen_ns[e] > most)
        most = frozen_ns[e];
    return most;
  endfunction

  // report the handshake as the run saw it
  function automatic void note_handshake();
    note($sformatf("request to acknowledge at most %0d clk_dsp edges less the waits for spectrum_ready (at most %0d waits)",
                   acknowledge_edges_longest, acknowledge_waits_most));
    note($sformatf("longest stop %0.3f ns from acknowledge to release, fewest running cycles between stops %0d",
                   stop_longest_ns, running_fewest));
    for (int e = 0; e < MAX_EMISSIONS; e++)
      if (frozen_ns[e] > 0.0)
        note($sformatf("emission %0d: processing frozen %0.1f ns in total", e, frozen_ns[e]));
  endfunction

  // Run steps

  bit overflow_expected = 1'b0;
  int marker_drops_start = 0;
  int overflows_start = 0;
  int record_drops_start = 0;
  int records_start = 0;
  bit check_records_counter = 1'b1;
  int overflow_count = 0;

  // chip reset at the stated length, then wait for settings and start the monitors
  task automatic power_up(bit random_start);
    logic [31:0] data;
    // from a random start, assert the reset before the first clock edge
    if (random_start) begin
      #(0.1);
      note("chip reset from the random start state");
    end
    rst_n = 1'b0;
    #(CHIP_RESET_NS);
    monitor_enable = 1'b1;
    #($urandom_range(1900) / 100.0);
    rst_n = 1'b1;
    dsp_reset_window = 1'b0;

    // read in the first cycles after the release, waiting while clk_apb leaves reset
    begin
      bit error;
      int stall;
      apb_transfer(1'b0, ADDRESS_ID, '0, data, error, stall);
      if (data !== ID_VALUE || error || stall > 3)
        fail($sformatf("ID reads %h with pslverr %b after waiting %0d cycles", data, error, stall));
    end
    expect_settings(DEFAULT_SETTINGS, "reset values");
    wait_settings_settled("after the chip reset");
    read_counter(ADDRESS_MARKER_DROPS, marker_drops_start);
    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows_start);
    read_counter(ADDRESS_RECORD_DROPS, record_drops_start);
    read_counter(ADDRESS_RECORDS, records_start);
    if (marker_drops_start != 0 || overflows_start != 0 || record_drops_start != 0 || records_start != 0)
      fail("status counters are not zero after the chip reset");
  endtask

  // wait for the stream to end and every expected record of the current case to arrive
  task automatic drain(real quiet_ns);
    real quiet_since;
    while (!stim_done())
      @(posedge clk_bf);
    quiet_since = $realtime;
    forever begin
      if (segment_complete())
        break;
      #(100.0);
      if (records_received != 0 && dsp_cycle - last_beat_cycle < 16)
        quiet_since = $realtime;
      if ($realtime - quiet_since > quiet_ns)
        break;
    end

    // let the status counters cross to clk_apb
    #(3000.0);
  endtask

  // compare counters and the records of the current case
  task automatic final_checks();
    int marker_drops;
    int overflows;
    int record_drops;
    int records_sent;
    int missing;

    read_counter(ADDRESS_MARKER_DROPS, marker_drops);
    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows);
    read_counter(ADDRESS_RECORD_DROPS, record_drops);
    read_counter(ADDRESS_RECORDS, records_sent);

    // count records never received
    missing = 0;
    for (int p = 0; p < 4; p++)
      for (int i = segment_next[current_segment][p]; i < segment_end[current_segment][p]; i++)
        if (record_expected(partition_records[p][i]))
          missing++;
    if (drops_allowed) begin
      records_dropped += missing;
    end else if (missing != 0) begin
      fail($sformatf("%0d record(s) of case %s never arrived", missing, segment_name[current_segment]));
      records_lost += missing;
    end

    // counters
    if (overflow_expected) begin
      if (overflows - overflows_start != 1)
        fail($sformatf("FIFO_OVERFLOWS rose by %0d, expected 1", overflows - overflows_start));
    end else if (overflows != overflows_start) begin
      fail($sformatf("FIFO_OVERFLOWS rose by %0d, expected 0", overflows - overflows_start));
    end
    if (marker_drops - marker_drops_start != expected_marker_drops[current_segment])
      fail($sformatf("MARKER_DROPS rose by %0d, expected %0d", marker_drops - marker_drops_start,
                     expected_marker_drops[current_segment]));
    overflow_count = overflows - overflows_start;
    if (record_drops - record_drops_start != records_dropped)
      fail($sformatf("RECORD_DROPS rose by %0d, %0d records were dropped", record_drops - record_drops_start,
                     records_dropped));
    if (check_records_counter && ((records_sent - records_start) & 16'hffff) != (records_received & 16'hffff))
      fail($sformatf("RECORDS rose by %0d, %0d records were received", records_sent - records_start,
                     records_received));
    if (open_beats.size() != 0)
      fail($sformatf("a record stopped after %0d beats", open_beats.size()));
    note($sformatf("beats %0d, records received %0d, dropped %0d, cut by resets %0d, wrong %0d, old after reset %0d",
                   beats_total, records_received, records_dropped, records_cut, records_wrong,
                   records_old_after_reset));
    note($sformatf("counters: RECORDS %0d, RECORD_DROPS %0d, MARKER_DROPS %0d, FIFO_OVERFLOWS %0d", records_sent,
                   record_drops, marker_drops, overflows));
    note($sformatf("latency: %0d records from a drained partition checked, %0d late", latency_checked, records_late));
  endtask

  // pick a reset point inside an emission of the playing case
  task automatic wait_mid_traffic(int emission);
    int marker;
    marker = marker_index[stim_segment][emission];
    wait_stim_index(marker + random_range(20, 1000));
  endtask

  // expect pslverr and zero read data from an access
  task automatic apb_expect_error(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    int stall;
    apb_transfer(write, address, 32'hffff_ffff, data, error, stall);
    if (!error || data !== 32'h0 || stall != 0)
      fail($sformatf("%s of %h answers %h with pslverr %b, expected 0 with pslverr 1", write ? "write" : "read",
                     address, data, error));
  endtask

  // field widths, the gate shift clamp, read-only registers and bad addresses
  task automatic check_registers();
    write_settings(64'hffff_ffff_ffff_ffff, 1'b1, 1'b1);
    expect_settings(64'h6f3f_01ff_ffff_ffff, "all ones written");
    apb_write(ADDRESS_GATE_SHIFT, 32'd1);
    apb_expect(ADDRESS_GATE_SHIFT, 32'hffff_ffff, 32'd2, "gate shift 1 written");
    apb_write(ADDRESS_GATE_SHIFT, 32'd5);
    apb_expect(ADDRESS_GATE_SHIFT, 32'hffff_ffff, 32'd5, "gate shift 5 written");
    apb_write(ADDRESS_ID, 32'h0);
    apb_expect(ADDRESS_ID, 32'hffff_ffff, ID_VALUE, "ID written");
    apb_write(ADDRESS_RESET, 32'h0);
    apb_expect(ADDRESS_RESET, 32'hffff_ffff, 32'h0, "RESET 0 written");
    apb_write(ADDRESS_RECORDS, 32'hffff);
    apb_expect(ADDRESS_RECORDS, 32'hffff_ffff, 32'h0, "RECORDS written");
    apb_expect_error(1'b0, 12'h034);
    apb_expect_error(1'b1, 12'h034);
    apb_expect_error(1'b0, 12'h00E);
    apb_expect_error(1'b1, 12'h009);
    apb_expect_error(1'b0, 12'hffc);
    apb_expect(ADDRESS_WINDOW, 32'hffff_ffff, 32'd3, "after the bad accesses");
    write_settings(DEFAULT_SETTINGS, 1'b1, 1'b1);
    expect_settings(DEFAULT_SETTINGS, "defaults written back");
    wait_settings_settled("after the register checks");
    note("register fields, clamp and bad addresses checked");
  endtask

  // Runs

  // sustained stream at the shortest emission period, past a full window of emissions
  task automatic run_workload();
    load_case("sustained");
    power_up(1'b0);

    check_registers();

    refresh_enable = 1'b1;
    dense_period = DENSE_PERIOD_BF;
    note($sformatf("emission markers every %0d clk_bf cycles", dense_period));
    play_segment(0);
    drain(20000.0);
    final_checks();

    // report 32 local gates times the mean interval between records of one partition
    if (refresh_count == 0) begin
      fail("no refresh interval measured");
    end else begin
      int figure;
      figure = int'(32.0 * real'(refresh_sum) / real'(refresh_count));
      note($sformatf("refresh from %0d intervals, mean %0.3f clk_dsp cycles, shortest %0d, longest %0d",
                     refresh_count, real'(refresh_sum) / real'(refresh_count), refresh_shortest, refresh_longest));
      $display("FIGURE refresh_cycles %0d", figure);
      if (figure > 4096)
        fail($sformatf("refresh_cycles %0d exceeds 4096", figure));
    end
  endtask

  task automatic run_backpressure(bit overload);
    load_case("workload");
    emission_limit[0] = overload ? 5 : 3;
    power_up(1'b0);
    ready_mode = overload ? 2 : 1;
    drops_allowed = overload;
    if (overload)
      note($sformatf("spectrum_ready high in %0d%% of cycles at random", OVERLOAD_HIGH_PERCENT));
    else
      note($sformatf("spectrum_ready high in at least %0d of every %0d cycles", READY_HIGH_MIN, READY_WINDOW));
    play_segment(0);

    // request stops while beats wait for spectrum_ready, which must finish the shown beat first
    if (overload) begin
      for (int i = 0; i < 12; i++) begin
        repeat (random_range(600, 1400))
          @(posedge clk_dsp);
        #($urandom_range(1, 700) / 100.0);
        dsp_stop(real'(random_range(60, 480)), random_range(0, 4), random_range(0, 4));
      end
      note("12 clk_dsp stops requested under overload");

      // Close up the emissions after the stops, so that each lane still holds records of one
      // emission when the gates of the next one arrive and are dropped. The stop time per
      // emission allows no stop at this period.
      dense_period = DENSE_PERIOD_BF;
      overload_percent = OVERLOAD_DENSE_PERCENT;
      note($sformatf("emission markers every %0d clk_bf cycles from emission %0d on, spectrum_ready high in %0d%%",
                     dense_period, stim_emission + 1, overload_percent));
    end
    drain(40000.0);
    note($sformatf("spectrum_ready high in %0d of the last %0d cycles", ready_high_count, READY_WINDOW));
    ready_mode = 0;
    final_checks();
    if (overload && records_dropped < OVERLOAD_DROPS_MIN)
      fail($sformatf("the overload dropped %0d records, fewer than %0d", records_dropped, OVERLOAD_DROPS_MIN));
  endtask

  // 60 handshake stops of clk_dsp and 60 stops of clk_bf at random points within 40,000 clk_dsp
  // cycles. The points of each clock are drawn uniformly and sorted, and a point that falls inside
  // the previous stop waits for its end: the acknowledge's fall for clk_dsp, one edge for clk_bf.
  task automatic run_stop_restart();
    int marked_emission;
    longint window_start;
    real window_start_ns;
    longint dsp_stops_end;
    longint bf_stops_end;
    longint window_cycles;
    int longest_stops;
    load_case("workload");
    power_up(1'b0);
    marked_emission = 3;
    play_segment(0);
    stop_after_index = last_sample_index[0][marked_emission];
    if (stop_after_index < 0)
      fail("no last sample found for the marked clk_bf stop");
    window_start = dsp_cycle;
    window_start_ns = $realtime;
    dsp_stops_end = 0;
    bf_stops_end = 0;
    longest_stops = 0;
    fork
      // stop clk_dsp through the handshake, points in clk_dsp cycles
      begin
        longint points [$];
        for (int i = 0; i < 60; i++)
          points.push_back(window_start + 200 + longint'($urandom_range(37000)));
        points.sort();
        for (int i = 0; i < 60; i++) begin
          real length;
          real budget;
          int emission;
          int blocked;
          int running;
          while (dsp_cycle < points[i])
            @(posedge clk_dsp);
          #($urandom_range(1, 700) / 100.0);

          // every sixth stop at the stated longest, the others at random up to it, all within the
          // emission's frozen time
          length = (i % 6 == 3) ? STOP_MAX_NS : real'(random_range(20, 900));
          emission = (stim_emission < 0) ? 0 : stim_emission;
          budget = STOP_SUM_NS - frozen_ns[emission] - STOP_RESTART_CYCLES * dsp_period;
          if (length > budget)
            length = (budget > 20.0) ? budget : 20.0;
          if (length == STOP_MAX_NS)
            longest_stops++;

          // split the stop into blocked edges, clock held low and running edges
          blocked = random_range(0, 8);
          running = random_range(0, 8);
          if ($test$plusargs("trace_stops"))
            note($sformatf("clk_dsp stop %0d: emission %0d, %0.1f ns, %0d blocked, %0d running", i, emission, length,
                           blocked, running));
          dsp_stop(length, blocked, running);
        end
        dsp_stops_end = dsp_cycle;
      end

      // stop clk_bf without notice, points in time, never inside the marked stop
      begin
        real points [$];
        for (int i = 0; i < 59; i++)
          points.push_back(window_start_ns + dsp_period * (200.0 + real'($urandom_range(3700000)) / 100.0));
        points.sort();
        for (int i = 0; i < 59; i++) begin
          if (points[i] > $realtime)
            #(points[i] - $realtime);
          do begin
            wait (!bf_stop_marked);
            @(posedge clk_bf);
            #($urandom_range(1, 1600) / 100.0);
          end while (bf_stop_marked);
          bf_stop_random = 1'b1;
          #(random_range(10, 1500) * 1.0);
          bf_stop_random = 1'b0;
          bf_stops++;
        end
        if (dsp_cycle > bf_stops_end)
          bf_stops_end = dsp_cycle;
      end

      // hold clk_bf after an emission's last sample until that emission's last gate comes out
      begin
        bit seen;
        @(stim_marked_stop);
        note($sformatf("clk_bf stopped right after the last sample of emission %0d", marked_emission));
        seen = 1'b0;
        for (int t = 0; t < 800 && !seen; t++) begin
          #(100.0);
          seen = record_received(0, marked_emission, 127);
        end
        if (!seen)
          fail($sformatf("gate 127 of emission %0d did not come out while clk_bf was stopped", marked_emission));
        bf_stop_marked = 1'b0;
        bf_stops++;
        if (dsp_cycle > bf_stops_end)
          bf_stops_end = dsp_cycle;
      end
    join
    window_cycles = ((dsp_stops_end > bf_stops_end) ? dsp_stops_end : bf_stops_end) - window_start;
    note($sformatf("%0d clk_dsp stops (%0d at %0.1f ns), %0d clk_bf stops, in %0d clk_dsp cycles", dsp_stops,
                   longest_stops, STOP_MAX_NS, bf_stops, window_cycles));
    note_handshake();
    if (dsp_stops != 60 || bf_stops != 60 || window_cycles > 40000)
      fail("the stops did not fit 60 of each clock within 40,000 clk_dsp cycles");
    for (int e = 0; e < MAX_EMISSIONS; e++)
      if (frozen_ns[e] > STOP_SUM_NS)
        fail($sformatf("processing frozen %0.1f ns in emission %0d, beyond the stated %0.1f ns", frozen_ns[e], e,
                       STOP_SUM_NS));
    drain(20000.0);
    final_checks();

    // report the stop-restart figures
    $display("FIGURE stops_clk_bf %0d", bf_stops);
    $display("FIGURE stops_clk_dsp %0d", dsp_stops);
    $display("FIGURE stop_window_cycles %0d", window_cycles);
    $display("FIGURE records_checked %0d", records_received);
    $display("FIGURE records_lost %0d", records_lost);
    $display("FIGURE records_repeated %0d", records_repeated);
    $display("FIGURE records_wrong %0d", records_wrong);
    $display("FIGURE fifo_overflows %0d", overflow_count);
    $display("FIGURE stop_acknowledge_cycles %0d", acknowledge_edges_longest);
    $display("FIGURE stop_longest_ns %0d", whole_ns(stop_longest_ns));
    $display("FIGURE stops_at_longest %0d", longest_stops);
    $display("FIGURE stop_running_cycles %0d", running_fewest);
    $display("FIGURE emission_frozen_ns %0d", whole_ns(frozen_most()));
    $display("FIGURE emission_frozen_bound_ns %0d", whole_ns(STOP_SUM_NS));
  endtask

  // wait until lead_ns before the clk_bf edge that writes the entry of gate 0 of an emission
  task automatic wait_first_entry(int emission, real lead_ns, output real written_ns);
    int samples;
    samples = 1 << int'(settings_of(stim_segment, emission) >> 60);
    wait_stim_index(marker_index[stim_segment][emission]);
    written_ns = $realtime + samples * BF_PERIOD_NS;
    #(samples * BF_PERIOD_NS - lead_ns);
  endtask

  // wait until every expected record up to a given emission has arrived
  task automatic wait_records_through(int emission);
    forever begin
      bit done;
      done = 1'b1;
      for (int p = 0; p < 4; p++) begin
        int index;
        index = segment_next[current_segment][p];
        if (index < segment_end[current_segment][p] && record_emission(partition_records[p][index]) <= emission)
          done = 1'b0;
      end
      if (done || stim_done())
        break;
      @(record_event or posedge clk_bf);
    end
  endtask

  // Stops and spectrum_ready at the edges of their stated bounds, on the restart case with gates 16
  // to 127 of emission 1 lost to a FIFO overflow. Every stop starts at the worst phase for the
  // gate FIFO, acknowledged as the first gate entry of an emission is written.
  //   emission 0: one stop of the longest length, then spectrum_ready at the stated duty
  //   emission 1: one stop just past the exact limit, which overflows the FIFO at gate 16
  //   emission 2: spectrum_ready one high cycle below the duty in every window
  //   emission 3: stops of the longest length back to back, each requested right after the last
  //   acknowledge fell, until the frozen time reaches its bound
  task automatic run_stop_edges();
    real written_ns;
    real spent_ns;
    int longest_stops;
    int overflows_single;
    int overflows_past;
    int overflows_back_to_back;
    int counter;
    int drops_at_duty;
    int drops_below;
    int fewest_at_duty;
    int fewest_below;
    load_case("restart", "restart_overflow");
    power_up(1'b0);
    play_segment(0);

    // emission 0: one stop of the longest length from the first gate entry
    wait_first_entry(0, STOP_LEAD_NS, written_ns);
    dsp_stop(STOP_MAX_NS, 0, 2);
    note($sformatf("emission 0: stop of %0.1f ns acknowledged %0.1f ns after gate 0 was written", STOP_MAX_NS,
                   stop_acknowledged_ns - written_ns));

    // spectrum_ready low, then high, in every READY_WINDOW cycles exactly READY_HIGH_MIN high
    ready_pattern_high = READY_HIGH_MIN;
    ready_high_fewest = READY_WINDOW;
    ready_mode = 3;
    note($sformatf("emission 0: spectrum_ready high in exactly %0d of every %0d cycles", READY_HIGH_MIN, READY_WINDOW));
    wait_records_through(0);
    fewest_at_duty = ready_high_fewest;
    ready_mode = 0;
    drops_at_duty = records_dropped + records_lost;
    read_counter(ADDRESS_FIFO_OVERFLOWS, counter);
    overflows_single = counter - overflows_start;
    if (overflows_single != 0)
      fail($sformatf("FIFO_OVERFLOWS rose by %0d in a stop of the longest length", overflows_single));

    // emission 1: one stop past the exact limit
    wait_first_entry(1, STOP_LEAD_NS, written_ns);
    stop_past_bound = 1'b1;
    dsp_stop(STOP_PAST_NS, 0, 2);
    stop_past_bound = 1'b0;
    overflow_expected = 1'b1;
    note($sformatf("emission 1: stop of %0.1f ns acknowledged %0.1f ns after gate 0 was written, first running edge %0.1f ns after gate %0d",
                   STOP_PAST_NS, stop_acknowledged_ns - written_ns,
                   stop_acknowledged_ns + stop_frozen_ns - written_ns - FIFO_ENTRIES * 4 * BF_PERIOD_NS, FIFO_ENTRIES));

    // emission 2: one high cycle fewer, records may be dropped but must be whole and counted
    wait_stim_index(marker_index[0][2]);
    read_counter(ADDRESS_FIFO_OVERFLOWS, counter);
    overflows_past = counter - overflows_start;
    ready_pattern_high = READY_HIGH_MIN - 1;
    ready_high_fewest = READY_WINDOW;
    ready_mode = 3;
    drops_allowed = 1'b1;
    note($sformatf("emission 2: spectrum_ready high in exactly %0d of every %0d cycles", READY_HIGH_MIN - 1,
                   READY_WINDOW));
    wait_records_through(2);
    fewest_below = ready_high_fewest;
    ready_mode = 0;
    drops_allowed = 1'b0;
    drops_below = records_dropped;

    // emission 3: stops of the longest length back to back
    wait_first_entry(3, STOP_LEAD_NS, written_ns);
    spent_ns = 0.0;
    longest_stops = 0;
    forever begin
      real length;
      length = STOP_SUM_NS - spent_ns - STOP_RESTART_CYCLES * dsp_period;
      if (length < 20.0)
        break;
      if (length >= STOP_MAX_NS) begin
        length = STOP_MAX_NS;
        longest_stops++;
      end
      dsp_stop(length, 0, 2);
      if ($test$plusargs("trace_stops"))
        note($sformatf("clk_dsp stop %0d: %0.1f ns, acknowledged %0.1f ns after gate 0 was written, %0d edges after its request",
                       dsp_stops - 1, length, stop_acknowledged_ns - written_ns, request_edges));
      spent_ns += stop_frozen_ns;
      #(0.5);
    end
    note($sformatf("emission 3: %0d stops back to back, %0d of %0.1f ns", dsp_stops - 2, longest_stops, STOP_MAX_NS));
    drain(20000.0);
    read_counter(ADDRESS_FIFO_OVERFLOWS, counter);
    overflows_back_to_back = counter - overflows_start - overflows_past;
    if (overflows_back_to_back != 0)
      fail($sformatf("FIFO_OVERFLOWS rose by %0d in back-to-back stops of the longest length", overflows_back_to_back));

    // the overflow of emission 1 is checked with the others
    overflows_start += overflows_back_to_back;
    note_handshake();
    for (int e = 0; e < MAX_EMISSIONS; e++)
      if (frozen_ns[e] > STOP_SUM_NS)
        fail($sformatf("processing frozen %0.1f ns in emission %0d, beyond the stated %0.1f ns", frozen_ns[e], e,
                       STOP_SUM_NS));
    final_checks();
    if (fewest_at_duty != READY_HIGH_MIN || fewest_below != READY_HIGH_MIN - 1)
      fail($sformatf("spectrum_ready windows held at least %0d and %0d high cycles, expected %0d and %0d",
                     fewest_at_duty, fewest_below, READY_HIGH_MIN, READY_HIGH_MIN - 1));
    note($sformatf("records dropped: %0d at the duty, %0d below it", drops_at_duty, drops_below));

    // report the edge figures
    $display("FIGURE edge_overflows_single %0d", overflows_single);
    $display("FIGURE edge_ready_window %0d", READY_WINDOW);
    $display("FIGURE edge_ready_high_at_duty %0d", fewest_at_duty);
    $display("FIGURE edge_drops_at_duty %0d", drops_at_duty);
    $display("FIGURE edge_past_ns %0d", whole_ns(STOP_PAST_NS));
    $display("FIGURE edge_overflows_past %0d", overflows_past);
    $display("FIGURE edge_ready_high_below %0d", fewest_below);
    $display("FIGURE edge_drops_below %0d", drops_below);
    $display("FIGURE edge_stops_at_longest %0d", longest_stops);
    $display("FIGURE edge_frozen_ns %0d", whole_ns(frozen_ns[3]));
    $display("FIGURE emission_frozen_bound_ns %0d", whole_ns(STOP_SUM_NS));
    $display("FIGURE edge_overflows_back_to_back %0d", overflows_back_to_back);
    $display("FIGURE edge_acknowledge_cycles %0d", acknowledge_edges_longest);
    $display("FIGURE edge_running_cycles %0d", running_fewest);
    $display("FIGURE edge_records_checked %0d", records_received);
    $display("FIGURE edge_records_lost %0d", records_lost);
    $display("FIGURE edge_records_repeated %0d", records_repeated);
    $display("FIGURE edge_records_wrong %0d", records_wrong);
  endtask

  // one domain's soft reset, or the chip reset, in mid-traffic
  task automatic run_reset(string which);
    int pulse;
    logic [63:0] pulse_settings;
    load_case("workload");
    load_case("restart");
    emission_limit[0] = 3;
    emission_limit[1] = 1;
    // restart_skip's emissions 0 and 1 are emissions 1 and 2 of the stimulus
    if (which == "bf" && case_exists("restart_skip")) begin
      load_case("restart", "restart_skip");
      emission_limit[1] = 2;
      emission_limit[2] = 1;
    end
    if (which == "chip")
      scan_clock_phase();
    power_up(1'b0);
    play_segment(0);
    wait_mid_traffic(random_range(1, 2));

    // write settings inside the pulse that differ from the defaults the restart case expects
    pulse_settings = DEFAULT_SETTINGS;
    pulse_settings[59:56] = 4'd3;
    pulse_settings[62:60] = 3'd5;
    case (which)
      "dsp": begin
        // offer emission markers inside the pulse, which must be ignored
        note("clk_dsp soft reset in mid-traffic");
        soft_reset(3'b001, 1, 1'b0, pulse_settings, 1'b1, 2, 0, pulse);

        // restore the default window in the first cycle after the pulse
        apb_write(ADDRESS_WINDOW, 32'd1);
        play_segment(1);
        close_dsp_reset_window();
        check_records_counter = 1'b0;
        record_drops_start = 0;
      end
      "bf": begin
        note("clk_bf soft reset in mid-traffic");
        soft_reset(3'b010, 1, 1'b1, pulse_settings, 1'b1, 0, 2, pulse);

        // restore the default gate shift in the first cycle after the pulse
        apb_write(ADDRESS_GATE_SHIFT, 32'd2);

        // send the first emission marker 0.3 to 1.0 us after the pulse, near the restart
        // acknowledge, and accept the records of whichever marker the front end takes first.
        // Without the records of a missed marker, send it 4 us after the pulse, after any
        // acknowledge.
        play_segment(1);
        if (segments > 2) begin
          alternative_segment = 2;
          stim_index = marker_index[1][0] - random_range(18, 60);
        end else begin
          note("no restart_skip case: first emission marker 4 us after the pulse");
          stim_index = marker_index[1][0] - 240;
        end
        overflows_start = 0;
        marker_drops_start = 0;
      end
      "apb": begin
        logic [31:0] data;
        bit error;
        int stall;
        note("clk_apb soft reset in mid-traffic");
        apb_write(ADDRESS_RESET, 32'd4);

        // the next access waits out the reset and completes in its first cycle after
        apb_transfer(1'b0, ADDRESS_ID, '0, data, error, stall);
        if (data !== ID_VALUE || error)
          fail($sformatf("first access after the clk_apb reset reads %h pslverr %b", data, error));
        if (stall < SOFT_RESET_APB_CYCLES - 2)
          fail($sformatf("access during the clk_apb soft reset waited %0d cycles, the reset is shorter than %0d", stall,
                         SOFT_RESET_APB_CYCLES));
        pulse = stall;
        expect_settings(DEFAULT_SETTINGS, "after the clk_apb reset");
      end
      default: begin
        logic [31:0] data;
        bit error;
        int stall;
        note("chip reset in mid-traffic");
        fork
          begin
            apb_transfer(1'b0, ADDRESS_ID, '0, data, error, stall);
            if (data !== ID_VALUE || error)
              fail($sformatf("access across the chip reset reads %h pslverr %b", data, error));
            if (stall == 0)
              fail("access across the chip reset completed without waiting");
          end

          // assert the reset in the access's setup cycle, so the access phase falls inside it
          begin
            wait (apb_psel === 1'b1);
            #(2.0);
            begin_segment(1, 1'b0);
            chip_reset(CHIP_RESET_NS);
            play_segment(1);
            send_first_marker(1);
          end
        join
        pulse = stall;
        close_dsp_reset_window();
        check_records_counter = 1'b0;
        overflows_start = 0;
        marker_drops_start = 0;
        record_drops_start = 0;
      end
    endcase
    note($sformatf("reset over after about %0d clk_apb cycles", pulse));
    drain(20000.0);
    final_checks();
  endtask

  // clk_dsp soft reset while the power manager holds clk_dsp stopped
  task automatic reset_while_stopped();
    logic [31:0] data;
    bit error;
    int stall;
    int waited;
    pm_stop_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_dsp);
      waited++;
    end while (pm_stop_ack !== 1'b1 && waited < 40);
    if (pm_stop_ack !== 1'b1)
      fail("pm_stop_ack does not rise before the reset while stopped");
    #(1.0);
    dsp_enable = 1'b0;
    dsp_reset_window = 1'b1;
    apb_write(ADDRESS_RESET, 32'd1);

    // the acknowledge falls with the reset, and the domain stays in reset until its clock returns
    #(60.0);
    if (pm_stop_ack !== 1'b0)
      fail("pm_stop_ack stays high through a clk_dsp reset while stopped");
    do
      apb_transfer(1'b0, ADDRESS_RESET, '0, data, error, stall);
    while (data[0]);
    repeat (6)
      @(posedge clk_apb);
    apb_read(ADDRESS_STATUS, data);
    if (!data[2])
      fail($sformatf("STATUS reads %h with clk_dsp stopped after its reset, expected clk_dsp in reset", data));
    dsp_enable = 1'b1;

    // a request still high after the reset makes the handshake run again
    waited = 0;
    do begin
      @(posedge clk_dsp);
      waited++;
    end while (pm_stop_ack !== 1'b1 && waited < 40);
    if (pm_stop_ack !== 1'b1)
      fail("pm_stop_ack does not rise again for a request held through the reset");
    pm_stop_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_dsp);
      waited++;
    end while (pm_stop_ack !== 1'b0 && waited < 40);
    if (pm_stop_ack !== 1'b0)
      fail("pm_stop_ack does not fall after the request is released");
    dsp_reset_window = 1'b0;
    wait_settings_settled("after the reset while stopped");
    note("clk_dsp reset while stopped");
  endtask

  // resets in every cycle of a settings transfer, then all resets together in mid-traffic
  task automatic run_reset_all();
    int pulse;
    logic [63:0] other;
    load_case("workload");
    load_case("restart");
    emission_limit[0] = 2;
    emission_limit[1] = 1;
    power_up(1'b1);

    other = DEFAULT_SETTINGS;
    other[59:56] = 4'd0;
    other[62:60] = 3'd4;
    for (int domain = 0; domain < 3; domain++) begin
      for (int offset = 0; offset < 12; offset++) begin
        // send a new value, then reset while the next value is in transfer
        write_settings(other, domain == 1, domain != 1);
        if (domain != 2) begin
          wait_settings_settled("before the sweep step");
          write_settings(DEFAULT_SETTINGS, domain == 1, domain != 1);
        end
        repeat (offset)
          @(posedge clk_apb);
        if (domain == 2) begin
          logic [31:0] data;
          bit error;
          int stall;
          apb_write(ADDRESS_RESET, 32'd4);
          apb_transfer(1'b0, ADDRESS_ID, '0, data, error, stall);
          if (data !== ID_VALUE)
            fail($sformatf("ID reads %h after a clk_apb reset", data));
        end else begin
          soft_reset(domain == 0 ? 3'b001 : 3'b010, -1, 1'b0, DEFAULT_SETTINGS, 1'b0, 0, 0, pulse);
          close_dsp_reset_window();
        end
        wait_settings_settled("after the sweep step");
      end
    end
    note("settings transfers cut by resets at 12 offsets in each domain");
    expect_settings(DEFAULT_SETTINGS, "after the sweep");
    reset_while_stopped();
    read_counter(ADDRESS_RECORD_DROPS, record_drops_start);

    // all three soft resets together in mid-traffic
    play_segment(0);
    wait_mid_traffic(1);
    note("all soft resets together in mid-traffic");
    soft_reset(3'b111, 1, 1'b0, DEFAULT_SETTINGS, 1'b0, 0, 0, pulse);
    play_segment(1);
    close_dsp_reset_window();
    check_records_counter = 1'b0;
    overflows_start = 0;
    marker_drops_start = 0;
    record_drops_start = 0;
    drain(20000.0);
    final_checks();
  endtask

  task automatic run_markers();
    load_case("markers");
    power_up(1'b0);
    play_segment(0);
    drain(20000.0);
    final_checks();
  endtask

  // stop clk_dsp far beyond the stated bound across the gates of one emission, then run on
  task automatic run_overflow();
    int cut;
    cut = 1;

    // without the model's records after the cut, check the gates past it by their history alone
    if (case_exists("restart_overflow")) begin
      load_case("restart", "restart_overflow");
    end else begin
      load_case("restart");
      cut_emission = cut;
      note($sformatf("no restart_overflow case: gates %0d to 127 checked by history after the cut", FIFO_ENTRIES));
    end
    power_up(1'b0);
    play_segment(0);
    wait_stim_index(marker_index[0][cut] - 8);
    note($sformatf("clk_dsp stopped across the gates of emission %0d", cut));
    stop_past_bound = 1'b1;
    dsp_stop(12000.0, 2, 2);
    stop_past_bound = 1'b0;
    overflow_expected = 1'b1;
    drain(20000.0);
    final_checks();
    if (cut_emission >= 0 && records_cut_by_overflow != count_cut_records())
      fail($sformatf("%0d records of emission %0d were cut, expected gates %0d to 127", records_cut_by_overflow,
                     cut_emission, FIFO_ENTRIES));
  endtask

  // Reset clk_apb so that the pulse holds the marker of an emission whose clk_dsp settings are the
  // defaults. The front end must keep the GATE_SHIFT it holds until the defaults arrive, so the
  // emission's records still use the value written for it.
  task automatic apb_reset_at_marker(int emission);
    logic [31:0] data;
    bit error;
    int stall;
    int marker;
    marker = marker_index[0][emission];
    wait_settings_settled("before the clk_apb reset at a marker");
    wait_stim_index(marker - APB_RESET_LEAD_WORDS);
    apb_write(ADDRESS_RESET, 32'd4);
    if (stim_index > marker)
      fail($sformatf("marker of emission %0d passed before the clk_apb reset", emission));

    // wait out the pulse, which must cover the marker
    apb_transfer(1'b0, ADDRESS_ID, '0, data, error, stall);
    if (stim_index <= marker)
      fail($sformatf("marker of emission %0d still ahead after the clk_apb reset", emission));
    note($sformatf("clk_apb reset across the marker of emission %0d, GATE_SHIFT %0d held", emission,
                   settings_of(0, emission) >> 60));
  endtask

  // settings per emission, the first ones written inside soft reset pulses
  task automatic run_settings();
    int pulse;
    logic [63:0] first;
    logic [63:0] saturating;
    load_case("settings");
    load_case("saturation");
    power_up(1'b0);
    first = settings_of(0, 0);
    note($sformatf("settings of emission 0 (%h) written inside soft reset pulses", first));
    soft_reset(3'b001, -1, 1'b0, first, 1'b1, 0, 0, pulse);
    close_dsp_reset_window();
    soft_reset(3'b010, -1, 1'b0, first, 1'b1, 0, 0, pulse);
    wait_settings_settled("after the pulses");
    expect_settings(first, "written inside the pulses");
    play_segment(0);
    for (int e = 1; e < emission_count[0]; e++) begin
      logic [63:0] previous;
      logic [63:0] next;
      previous = settings_of(0, e - 1);
      next = settings_of(0, e);

      // write after the last record of the previous emission, before this emission's marker
      forever begin
        bit done;
        done = 1'b1;
        for (int p = 0; p < 4; p++) begin
          int index;
          index = segment_next[0][p];
          if (index < segment_end[0][p] && record_emission(partition_records[p][index]) < e)
            done = 1'b0;
        end
        if (done || stim_done())
          break;
        @(record_event or posedge clk_bf);
      end
      if (next != previous) begin
        write_settings(next, next[63:60] != previous[63:60], next[59:0] != previous[59:0]);
        note($sformatf("settings of emission %0d written: %h", e, next));
      end
      if (stim_index >= marker_index[0][e] - 100)
        fail($sformatf("settings of emission %0d written too late for its marker", e));
      if (next[63:60] != DEFAULT_SETTINGS[63:60] && next[59:0] == DEFAULT_SETTINGS[59:0])
        apb_reset_at_marker(e);
    end
    drain(20000.0);
    final_checks();

    // saturating settings, then a clk_dsp reset that restarts every history and the refresh count
    saturating = settings_of(1, 0);
    write_settings(saturating, 1'b1, 1'b1);
    note($sformatf("settings of the saturation case written: %h", saturating));
    soft_reset(3'b001, -1, 1'b0, DEFAULT_SETTINGS, 1'b0, 0, 0, pulse);
    close_dsp_reset_window();
    wait_settings_settled("before the saturation case");
    expect_settings(saturating, "after the clk_dsp reset");
    begin_segment(1, 1'b0);
    read_counter(ADDRESS_MARKER_DROPS, marker_drops_start);
    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows_start);
    records_start = 0;
    record_drops_start = 0;
    records_received = 0;
    dense_period = DENSE_PERIOD_BF;
    play_segment(1);
    drain(20000.0);
    final_checks();
  endtask

  // Settings written while gates are in flight

  localparam int FLIGHT_WRITES_MAX = 16;

  // the destination takes a held copy within about 0.1 us at clk_dsp and 0.15 us at clk_bf
  localparam real SETTING_DSP_NS = 100.0;
  localparam real SETTING_BF_NS = 150.0;

  // A record's first beat reaches the port C + d + 8 cycles after its gate's first code reaches
  // the lane at the earliest, so the port time bounds the gate's start from above. The margin
  // covers the register stage between that code and the lane's sampling edge.
  localparam int PORT_LEAD_CYCLES = 2 * FFT_POINTS + 20;
  localparam int FLIGHT_MARGIN_CYCLES = 4;

  logic [63:0] flight_memory [0:FLIGHT_WRITES_MAX];
  int flight_writes = 0;
  longint flight_write_cycle [FLIGHT_WRITES_MAX];
  int flight_write_emission [FLIGHT_WRITES_MAX];
  bit flight_monitor = 1'b0;
  logic [63:0] flight_beats [$];
  longint flight_header_cycle = 0;
  longint flight_last_cycle = 0;
  longint flight_beat_count = 0;
  int flight_next [4];
  int flight_records = 0;
  int flight_wrong = 0;
  int flight_lost = 0;

  // per record of the old case: 1 old setting, 2 new setting, 3 both alike; and its port cycle
  int flight_kind [int];
  longint flight_out [int];

  // read the writes of the case and find the emission of each
  task automatic load_flight_writes(string name);
    string file;
    file = {"tests/cases/", name, ".writes.hex"};
    if (!file_exists(file)) begin
      fail($sformatf("case %s: missing file %s", name, file));
      abort_run();
    end
    flight_memory[0] = '0;
    $readmemh(file, flight_memory);
    flight_writes = int'(flight_memory[0][31:0]);
    if (flight_writes == 0 || flight_writes > FLIGHT_WRITES_MAX) begin
      fail($sformatf("case %s: %0d writes", name, flight_writes));
      abort_run();
    end
    for (int j = 0; j < flight_writes; j++) begin
      int index;
      index = int'(flight_memory[1 + j][63:44]);
      flight_write_emission[j] = -1;
      for (int e = 0; e < emission_count[0] && e < MAX_EMISSIONS; e++)
        if (marker_index[0][e] >= 0 && marker_index[0][e] <= index)
          flight_write_emission[j] = e;
    end
    note($sformatf("case %s: %0d writes", name, flight_writes));
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDRESS_GATE_SHIFT: return "GATE_SHIFT";
      ADDRESS_WINDOW: return "WINDOW";
      ADDRESS_SCALE: return "SCALE";
      ADDRESS_LOG_OFFSET: return "LOG_OFFSET";
      ADDRESS_KZ: return "KZ";
      ADDRESS_KX: return "KX";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  function automatic int first_differing_beat(int id);
    for (int b = 0; b < RECORD_BEATS; b++)
      if (flight_beats[b] !== expect_beats[id * RECORD_BEATS + b])
        return b;
    return -1;
  endfunction

  // match a record against the old and the new setting's record of the same gate
  function automatic void flight_check_record();
    logic [15:0] key;
    int p;
    int index;
    int found;
    int old_id;
    int new_id;
    int kind;

    key = flight_beats[0][15:0];
    p = int'(key[1:0]);
    index = flight_next[p];
    found = -1;
    for (int j = index; j < segment_end[0][p]; j++) begin
      if (record_key(partition_records[p][j]) == key) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected record gate %0d refresh %0d from partition %0d", key[6:0], key[15:8], p));
      flight_wrong++;
      return;
    end
    if (found != index) begin
      fail($sformatf("record gate %0d refresh %0d arrived, %0d record(s) of partition %0d before it were lost",
                     key[6:0], key[15:8], found - index, p));
      flight_lost += found - index;
    end

    old_id = partition_records[p][found];
    new_id = partition_records[p][segment_start[1][p] + found - segment_start[0][p]];
    kind = (first_differing_beat(old_id) < 0 ? 1 : 0) + (first_differing_beat(new_id) < 0 ? 2 : 0);
    if (kind == 0) begin
      int old_beat;
      int new_beat;
      old_beat = first_differing_beat(old_id);
      new_beat = first_differing_beat(new_id);
      fail($sformatf("record gate %0d refresh %0d matches neither setting: beat %0d is %h, old %h; beat %0d is %h, new %h",
                     key[6:0], key[15:8], old_beat, flight_beats[old_beat], expect_beats[old_id * RECORD_BEATS + old_beat],
                     new_beat, flight_beats[new_beat], expect_beats[new_id * RECORD_BEATS + new_beat]));
      flight_wrong++;
    end
    flight_kind[old_id] = kind;
    flight_out[old_id] = flight_header_cycle;
    flight_next[p] = found + 1;
    flight_records++;
  endfunction

  // spectrum port while the run takes records of either setting
  always @(posedge clk_dsp) begin
    if (flight_monitor) begin
      if ($isunknown(spectrum_valid))
        fail("spectrum_valid unknown");
      if (spectrum_valid === 1'b1 && spectrum_ready) begin
        flight_last_cycle = dsp_cycle;
        flight_beat_count++;
        if ($isunknown({spectrum_first, spectrum_last, spectrum_data}))
          fail("unknown bits in a transferred beat");
        if (spectrum_first) begin
          if (flight_beats.size() != 0)
            fail($sformatf("spectrum_first after %0d beats of a record without spectrum_last", flight_beats.size()));
          flight_beats.delete();
          flight_header_cycle = dsp_cycle;
        end
        if (!spectrum_first && flight_beats.size() == 0) begin
          fail("beat without a header (spectrum_first low outside a record)");
        end else begin
          flight_beats.push_back(spectrum_data);
          if (spectrum_last) begin
            if (flight_beats.size() != RECORD_BEATS)
              fail($sformatf("record of %0d beats, expected %0d", flight_beats.size(), RECORD_BEATS));
            else
              flight_check_record();
            flight_beats.delete();
          end else if (flight_beats.size() >= RECORD_BEATS) begin
            fail($sformatf("no spectrum_last on beat %0d", flight_beats.size() - 1));
            flight_beats.delete();
          end
        end
      end
    end
  end

  // The ports show no gate start, so the run bounds each one. A gate's first read comes no earlier
  // than its last sample and 2N cycles after the previous gate's, and its first code reaches the
  // lane no earlier than that read and 2N cycles after the previous gate's. Both come no later
  // than PORT_LEAD_CYCLES before the record's first beat. A gate that started before the write
  // must keep the old setting, and one that started after the new setting can have arrived must
  // take it. Each partition and lane must switch once, inside the written emission.
  function automatic void flight_check_switches();
    longint arrival_cycles;
    arrival_cycles = longint'($ceil(SETTING_DSP_NS / dsp_period));
    for (int j = 0; j < flight_writes; j++) begin
      logic [11:0] address;
      bit lane;
      string unit;
      address = flight_memory[1 + j][43:32];
      if (address == ADDRESS_GATE_SHIFT)
        continue;
      lane = (address == ADDRESS_KZ || address == ADDRESS_KX);
      unit = "partition";
      if (lane)
        unit = "lane";
      for (int p = 0; p < 4; p++) begin
        longint read_low;
        longint code_low;
        int last_old;
        int first_new;
        int old_until;
        int new_from;
        read_low = 0;
        code_low = 0;
        last_old = -1;
        first_new = -1;
        old_until = -1;
        new_from = -1;
        for (int index = segment_start[0][p]; index < segment_end[0][p]; index++) begin
          int id;
          int key;
          longint arrival;
          longint low;
          longint high;
          bit must_old;
          bit must_new;
          id = partition_records[p][index];
          key = record_emission(id) * 128 + record_gate(id);
          arrival = arrival_cycle.exists(key) ? arrival_cycle[key] : 0;
          read_low = (arrival > read_low + 2 * FFT_POINTS) ? arrival : read_low + 2 * FFT_POINTS;
          code_low = (read_low > code_low + 2 * FFT_POINTS) ? read_low : code_low + 2 * FFT_POINTS;
          if (record_emission(id) != flight_write_emission[j] || !flight_kind.exists(id))
            continue;
          low = lane ? code_low : read_low;
          high = flight_out[id] - PORT_LEAD_CYCLES;
          must_old = high + FLIGHT_MARGIN_CYCLES < flight_write_cycle[j];
          must_new = low - FLIGHT_MARGIN_CYCLES > flight_write_cycle[j] + arrival_cycles;
          if (must_old)
            old_until = record_gate(id);
          if (must_new && new_from < 0)
            new_from = record_gate(id);
          if (must_old && flight_kind[id] == 2)
            fail($sformatf("%s %0d: gate %0d started before the %s write but has the new setting", unit, p,
                           record_gate(id), register_name(address)));
          if (must_new && flight_kind[id] == 1)
            fail($sformatf("%s %0d: gate %0d started after the %s write had arrived but has the old setting",
                           unit, p, record_gate(id), register_name(address)));
          if (flight_kind[id] == 1) begin
            if (first_new >= 0)
              fail($sformatf("%s %0d: gate %0d has the old %s after gate %0d had the new one", unit, p,
                             record_gate(id), register_name(address), first_new));
            last_old = record_gate(id);
          end
          if (flight_kind[id] == 2 && first_new < 0)
            first_new = record_gate(id);
        end
        if (last_old < 0 || first_new < 0)
          fail($sformatf("%s %0d: the %s write did not fall between two gates of emission %0d (last old gate %0d, first new gate %0d)",
                         unit, p, register_name(address), flight_write_emission[j], last_old, first_new));
        note($sformatf("%s %0d, %s: last old gate %0d, first new gate %0d (old required up to gate %0d, new from gate %0d)",
                       unit, p, register_name(address), last_old, first_new, old_until, new_from));
      end
    end
  endfunction

  // one setting written per emission while every partition and lane has a gate in flight
  task automatic run_settings_in_flight();
    int missing;
    int marker_drops;
    int overflows;
    int record_drops;
    int records_sent;
    real quiet_since;
    logic [63:0] first;

    load_case("settings_in_flight");
    load_case("settings_in_flight", "settings_in_flight_new");
    load_flight_writes("settings_in_flight");
    power_up(1'b0);
    first = settings_of(0, 0);
    if (first != DEFAULT_SETTINGS) begin
      write_settings(first, first[63:60] != DEFAULT_SETTINGS[63:60], first[59:0] != DEFAULT_SETTINGS[59:0]);
      wait_settings_settled("before the case");
      note($sformatf("settings of emission 0 written: %h", first));
    end

    // take the port from the monitor of one case
    monitor_enable = 1'b0;
    for (int p = 0; p < 4; p++)
      flight_next[p] = segment_start[0][p];
    flight_monitor = 1'b1;

    dense_period = DENSE_PERIOD_BF;
    play_segment(0);
    for (int j = 0; j < flight_writes; j++) begin
      logic [63:0] word;
      int emission;
      word = flight_memory[1 + j];
      emission = flight_write_emission[j];
      wait_stim_index(int'(word[63:44]));
      apb_write(word[43:32], word[31:0]);
      flight_write_cycle[j] = dsp_cycle;
      note($sformatf("%s = %0d written in emission %0d, stimulus word %0d", register_name(word[43:32]), word[31:0],
                     emission, stim_index));

      // GATE_SHIFT must reach clk_bf before the next emission marker
      if (word[43:32] == ADDRESS_GATE_SHIFT && emission + 1 < emission_count[0] &&
          real'(marker_index[0][emission + 1] - stim_index) * BF_PERIOD_NS < SETTING_BF_NS + BF_PERIOD_NS)
        fail($sformatf("GATE_SHIFT written %0d clk_bf cycles before the next emission marker",
                       marker_index[0][emission + 1] - stim_index));
    end

    // wait for every record of the case
    while (!stim_done())
      @(posedge clk_bf);
    quiet_since = $realtime;
    forever begin
      bit complete;
      complete = 1'b1;
      for (int p = 0; p < 4; p++)
        if (flight_next[p] < segment_end[0][p])
          complete = 1'b0;
      if (complete)
        break;
      #(100.0);
      if (dsp_cycle - flight_last_cycle < 16)
        quiet_since = $realtime;
      if ($realtime - quiet_since > 20000.0)
        break;
    end
    #(3000.0);
    flight_monitor = 1'b0;

    // records, counters and switch points
    missing = 0;
    for (int p = 0; p < 4; p++)
      missing += segment_end[0][p] - flight_next[p];
    if (missing != 0)
      fail($sformatf("%0d record(s) never arrived", missing));
    flight_lost += missing;
    if (flight_beats.size() != 0)
      fail($sformatf("a record stopped after %0d beats", flight_beats.size()));
    read_counter(ADDRESS_MARKER_DROPS, marker_drops);
    read_counter(ADDRESS_FIFO_OVERFLOWS, overflows);
    read_counter(ADDRESS_RECORD_DROPS, record_drops);
    read_counter(ADDRESS_RECORDS, records_sent);
    if (marker_drops != 0 || overflows != 0 || record_drops != 0)
      fail($sformatf("MARKER_DROPS %0d, FIFO_OVERFLOWS %0d, RECORD_DROPS %0d, expected 0", marker_drops, overflows,
                     record_drops));
    if (records_sent != (flight_records & 16'hffff))
      fail($sformatf("RECORDS reads %0d, %0d records were received", records_sent, flight_records));
    expect_settings(settings_of(0, emission_count[0] - 1), "after the writes");
    flight_check_switches();
    note($sformatf("beats %0d, records received %0d, dropped 0, cut by resets 0, wrong %0d, lost %0d", flight_beat_count,
                   flight_records, flight_wrong, flight_lost));
  endtask

  // Main

  real watchdog_ns = 3.0e6;

  initial begin
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      dsp_period = period;
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      old_allowed[p] = 1'b0;
      partition_last_id[p] = -1;
      partition_last_out[p] = 0;
    end
    for (int e = 0; e < MAX_EMISSIONS; e++)
      frozen_ns[e] = 0.0;
    note($sformatf("test %s, seed %0d, clk_dsp %0.3f ns, FFT_POINTS %0d, %0d beats per record", test_name, seed,
                   dsp_period, FFT_POINTS, RECORD_BEATS));

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure(1'b0);
      "overload": run_backpressure(1'b1);
      "stop_restart": run_stop_restart();
      "stop_edges": run_stop_edges();
      "reset_dsp": run_reset("dsp");
      "reset_bf": run_reset("bf");
      "reset_apb": run_reset("apb");
      "reset_chip": run_reset("chip");
      "reset_all": run_reset_all();
      "markers": run_markers();
      "overflow": run_overflow();
      "settings": run_settings();
      "settings_in_flight": run_settings_in_flight();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1'b1;
    if (errors == 0) begin
      note($sformatf("test %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(watchdog_ns);
    if (!finished) begin
      $display("BENCH FAIL: watchdog after %0.1f us in test %s, %0d records received", watchdog_ns / 1000.0,
               test_name, records_received);
      $finish;
    end
  end

endmodule
