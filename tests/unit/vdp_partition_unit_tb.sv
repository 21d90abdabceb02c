// Partition unit testbench

`timescale 1ns / 1ps

module vdp_partition_unit_tb;
  import vdp_pkg::*;

  localparam int MAX_WORDS = 1 << 16;
  localparam int WORDS_PER_GATE = 1 + 2 * FFT_POINTS / 8;
  localparam int WATCHDOG_CYCLES = 4_000_000;

  logic        clk_dsp = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [63:0] sample_data = '0;
  logic        sample_empty = 1'b0;
  logic        sample_flush = 1'b0;
  logic        sample_flush_done;
  logic [1:0]  config_window = 2'd1;
  logic [5:0]  config_scale = 6'b101010;
  logic [8:0]  config_log_offset = 9'd32;
  logic [15:0] config_kz = 16'd256;
  logic [15:0] config_kx = 16'd256;
  logic        result_valid;
  logic        result_first;
  logic        result_sideband;
  logic [5:0]  result_bin;
  logic [7:0]  result_code;
  logic [15:0] result_kz;
  logic [15:0] result_kx;
  logic        result_done;
  logic [4:0]  result_gate;
  logic [7:0]  result_emission;
  logic [6:0]  result_history;
  logic [9:0]  result_centroid_plus;
  logic [9:0]  result_centroid_minus;
  logic [1:0]  result_zero;
  logic [3:0]  scan_out;

  vdp_partition dut (
    .clk_dsp               (clk_dsp),
    .rst_n                 (rst_n),
    .test_mode             (1'b0),
    .scan_en               (1'b0),
    .scan_in               (4'b0000),
    .scan_out              (scan_out),
    .sample_valid          (sample_valid),
    .sample_ready          (sample_ready),
    .sample_data           (sample_data),
    .sample_empty          (sample_empty),
    .sample_flush          (sample_flush),
    .sample_flush_done     (sample_flush_done),
    .config_window         (config_window),
    .config_scale          (config_scale),
    .config_log_offset     (config_log_offset),
    .config_kz             (config_kz),
    .config_kx             (config_kx),
    .result_valid          (result_valid),
    .result_first          (result_first),
    .result_sideband       (result_sideband),
    .result_bin            (result_bin),
    .result_code           (result_code),
    .result_kz             (result_kz),
    .result_kx             (result_kx),
    .result_done           (result_done),
    .result_gate           (result_gate),
    .result_emission       (result_emission),
    .result_history        (result_history),
    .result_centroid_plus  (result_centroid_plus),
    .result_centroid_minus (result_centroid_minus),
    .result_zero           (result_zero)
  );

  always #4.1665 clk_dsp = !clk_dsp;

  // Load the vectors
  logic [67:0] input_words [MAX_WORDS];
  logic [63:0] expect_words [MAX_WORDS];
  string       input_file;
  string       expect_file;
  int          input_count;
  int          gate_count;
  int          gap_percent;
  int          seed;

  initial begin
    if (!$value$plusargs("input=%s", input_file)) input_file = "partition_unit_input.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = $sformatf("partition_unit_expect.n%0d.hex", FFT_POINTS);
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $readmemh(input_file, input_words);
    $readmemh(expect_file, expect_words);
    input_count = int'(input_words[0][31:0]);
    gate_count = int'(expect_words[0][31:0]);
    if (input_count == 0 || gate_count == 0) $fatal(1, "unit: could not read %s or %s", input_file, expect_file);
    if (int'(expect_words[0][47:32]) != WORDS_PER_GATE || int'(expect_words[0][63:48]) != FFT_POINTS)
      $fatal(1, "unit: %s is not for %0d points", expect_file, FFT_POINTS);
    $display("unit: %0d input words from %s, %0d gates expected from %s", input_count, input_file, gate_count, expect_file);
  end

  // Collect codes per gate in transform order
  logic [7:0] codes [4][2][FFT_POINTS];
  int         code_counts [4];
  int         open_gates = 0;
  int         closed_gates = 0;
  int         errors = 0;
  int         checked = 0;

  always @(posedge clk_dsp) begin
    if (rst_n && result_valid) begin
      if (result_first) begin
        code_counts[open_gates % 4] = 0;
        open_gates++;

        // Settings change only between gates here, so the first code shows the present Kz and Kx
        if (result_kz !== config_kz || result_kx !== config_kx) begin
          $error("unit: gate %0d starts with Kz %h and Kx %h, expected %h and %h", open_gates - 1,
                 result_kz, result_kx, config_kz, config_kx);
          errors++;
        end
      end
      if (open_gates == 0) begin
        $error("unit: code before the first gate marker");
        errors++;
      end else begin
        codes[(open_gates - 1) % 4][result_sideband][result_bin] = result_code;
        code_counts[(open_gates - 1) % 4]++;
      end
    end
  end

  // Measure the spacing of gate starts at the result port, never below two transforms
  longint cycle = 0;
  longint last_first = -1;
  int     back_to_back = 0;
  int     spaced = 0;

  always @(posedge clk_dsp) begin
    cycle++;
    if (rst_n && result_valid && result_first) begin
      if (last_first >= 0) begin
        if (cycle - last_first < 2 * FFT_POINTS) begin
          $error("unit: gates only %0d cycles apart", cycle - last_first);
          errors++;
        end else if (cycle - last_first == 2 * FFT_POINTS) begin
          back_to_back++;
        end else begin
          spaced++;
        end
      end
      last_first = cycle;
    end
  end

  // Check each finished gate against the next expected one
  always @(posedge clk_dsp) begin
    if (rst_n && result_done) begin
      int          base;
      int          slot;
      logic [63:0] header;
      logic [63:0] expected_header;
      base = 1 + closed_gates * WORDS_PER_GATE;
      slot = closed_gates % 4;
      header = '0;
      header[4:0] = result_gate;
      header[15:8] = result_emission;
      header[22:16] = result_history;
      header[25:24] = result_zero;
      header[41:32] = result_centroid_plus;
      header[57:48] = result_centroid_minus;
      expected_header = expect_words[base];
      if (closed_gates >= gate_count) begin
        $error("unit: gate %0d done beyond the %0d expected", result_gate, gate_count);
        errors++;
      end else begin
        if (header !== expected_header) begin
          $error("unit: gate record %0d header %h, expected %h", closed_gates, header, expected_header);
          errors++;
        end
        if (code_counts[slot] != 2 * FFT_POINTS) begin
          $error("unit: gate record %0d has %0d codes", closed_gates, code_counts[slot]);
          errors++;
        end
        for (int sideband = 0; sideband < 2; sideband++) begin
          for (int k = 0; k < FFT_POINTS; k++) begin
            logic [63:0] word;
            word = expect_words[base + 1 + sideband * FFT_POINTS / 8 + k / 8];
            if (codes[slot][sideband][k] !== word[8 * (k % 8) +: 8]) begin
              if (errors < 20) begin
                $error("unit: gate record %0d (gate %0d emission %0d) sideband %0d bin %0d code %0d, expected %0d",
                       closed_gates, result_gate, result_emission, sideband, k, codes[slot][sideband][k],
                       word[8 * (k % 8) +: 8]);
              end
              errors++;
            end
          end
        end
        checked++;
      end
      closed_gates++;
      if (closed_gates % 256 == 0) $display("unit: %0d gates checked, %0d errors", closed_gates, errors);
    end
  end

  // Feed the entries with random gaps, settings change once the previous gates are done
  int sent_gates = 0;
  int flushes = 0;

  // Drive and sample at the falling edge, so that ready is read as the rising edge will see it
  task automatic send_entry(input logic [67:0] word);
    logic accepted;
    while ($urandom_range(99) < gap_percent) @(negedge clk_dsp);
    sample_valid = 1'b1;
    sample_empty = word[64];
    sample_data = word[64] ? 64'd0 : word[63:0];
    accepted = 1'b0;
    while (!accepted) begin
      accepted = sample_ready;
      @(negedge clk_dsp);
    end
    sample_valid = 1'b0;
    sample_empty = 1'b0;
  endtask

  // Flush once every gate sent so far is done, ready must stay low until the flush is released
  task automatic flush_partition();
    while (closed_gates < sent_gates) @(negedge clk_dsp);
    sample_flush = 1'b1;
    repeat (2) @(negedge clk_dsp);
    while (!sample_flush_done) begin
      if (sample_ready) begin
        $error("unit: sample_ready high during a flush");
        errors++;
      end
      @(negedge clk_dsp);
    end
    repeat (5) @(negedge clk_dsp);
    if (sample_ready || !sample_flush_done) begin
      $error("unit: flush not held while requested");
      errors++;
    end
    sample_flush = 1'b0;
    while (sample_flush_done) @(negedge clk_dsp);
    flushes++;
    $display("unit: flush %0d done after %0d gates", flushes, closed_gates);
  endtask

  initial begin
    int unused_seed;
    unused_seed = $urandom(seed);
    repeat (5) @(negedge clk_dsp);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_dsp);
    for (int i = 1; i <= input_count; i++) begin
      logic [67:0] word;
      word = input_words[i];
      if (word[67:64] == 4'd3) begin
        flush_partition();
      end else if (word[67:64] == 4'd2) begin
        if ({config_window, config_scale, config_log_offset} != {word[57:56], word[53:48], word[40:32]}) begin
          while (closed_gates < sent_gates) @(negedge clk_dsp);
          config_window = word[57:56];
          config_scale = word[53:48];
          config_log_offset = word[40:32];
          config_kz = word[31:16];
          config_kx = word[15:0];
        end
      end else begin
        send_entry(word);
        if (word[67:64] == 4'd0) sent_gates++;
      end
    end
    while (closed_gates < sent_gates) @(posedge clk_dsp);
    repeat (50) @(posedge clk_dsp);
    if (closed_gates != gate_count) begin
      $error("unit: %0d gates done, %0d expected", closed_gates, gate_count);
      errors++;
    end
    if (errors != 0) $fatal(1, "unit: FAIL, %0d errors over %0d gates", errors, checked);
    $display("unit: %0d gates followed the previous one after exactly %0d cycles, %0d later", back_to_back,
             2 * FFT_POINTS, spaced);
    $display("unit: PASS, %0d gates checked at N = %0d", checked, FFT_POINTS);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_dsp);
    $fatal(1, "unit: watchdog after %0d cycles, %0d of %0d gates done", WATCHDOG_CYCLES, closed_gates, gate_count);
  end

endmodule
