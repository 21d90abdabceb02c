// Lane and output queue unit testbench

`timescale 1ns / 1ps

module vdp_lane_tb;
  import vdp_pkg::*;

  localparam int MAX_LINES = 16384;
  localparam int MAX_GATES = 256;
  localparam int WATCHDOG_CYCLES = 400000;

  // Run options
  string case_dir;
  int    ready_percent;
  int    ready_burst;
  int    ready_period;
  int    ready_high;
  int    ready_phase;
  int    stop_count;
  int    stop_clock_cycles;
  int    expect_drops;
  int    seed;

  // Clocks and reset
  logic clk_dsp = 1'b0;
  logic clock_running = 1'b1;
  logic rst_n = 1'b0;
  logic processing_clk;
  logic freeze;

  always begin
    #4.1665;
    if (clock_running) begin
      clk_dsp = !clk_dsp;
    end
  end

  vdp_clock_gate u_processing_gate (
    .clk       (clk_dsp),
    .enable    (~freeze),
    .scan_en   (1'b0),
    .gated_clk (processing_clk)
  );

  // Lanes
  logic [3:0]      result_valid;
  logic [3:0]      result_first;
  logic [3:0]      result_sideband;
  logic [5:0]      result_bin [4];
  logic [7:0]      result_code [4];
  logic [3:0]      result_done;
  logic [4:0]      result_gate [4];
  logic [7:0]      result_emission [4];
  logic [6:0]      result_history [4];
  logic [9:0]      result_centroid_plus [4];
  logic [9:0]      result_centroid_minus [4];
  logic [1:0]      result_zero [4];
  logic [15:0]     result_kz [4];
  logic [15:0]     result_kx [4];
  logic [3:0]      lane_record_ready;
  logic [3:0]      lane_record_read;
  logic [3:0]      lane_beat_valid;
  logic [3:0]      lane_beat_first;
  logic [3:0]      lane_beat_last;
  logic [255:0]    lane_beat_data;
  logic [3:0]      record_dropped;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    vdp_lane u_lane (
      .clk_dsp               (processing_clk),
      .rst_n                 (rst_n),
      .scan_en               (1'b0),
      .partition             (2'(lane)),
      .result_valid          (result_valid[lane]),
      .result_first          (result_first[lane]),
      .result_sideband       (result_sideband[lane]),
      .result_bin            (result_bin[lane]),
      .result_code           (result_code[lane]),
      .result_kz             (result_kz[lane]),
      .result_kx             (result_kx[lane]),
      .result_done           (result_done[lane]),
      .result_gate           (result_gate[lane]),
      .result_emission       (result_emission[lane]),
      .result_history        (result_history[lane]),
      .result_centroid_plus  (result_centroid_plus[lane]),
      .result_centroid_minus (result_centroid_minus[lane]),
      .result_zero           (result_zero[lane]),
      .record_ready          (lane_record_ready[lane]),
      .record_read           (lane_record_read[lane]),
      .beat_valid            (lane_beat_valid[lane]),
      .beat_first            (lane_beat_first[lane]),
      .beat_last             (lane_beat_last[lane]),
      .beat_data             (lane_beat_data[64 * lane +: 64]),
      .record_dropped        (record_dropped[lane])
    );
  end

  // Output queue
  logic        spectrum_valid;
  logic        spectrum_first;
  logic        spectrum_last;
  logic [63:0] spectrum_data;
  logic        spectrum_ready = 1'b0;
  logic        pm_stop_req = 1'b0;
  logic        pm_stop_ack;
  logic        record_sent;

  vdp_output_queue u_output_queue (
    .clk_dsp           (clk_dsp),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lane_record_ready (lane_record_ready),
    .lane_record_read  (lane_record_read),
    .lane_beat_valid   (lane_beat_valid),
    .lane_beat_first   (lane_beat_first),
    .lane_beat_last    (lane_beat_last),
    .lane_beat_data    (lane_beat_data),
    .spectrum_valid    (spectrum_valid),
    .spectrum_first    (spectrum_first),
    .spectrum_last     (spectrum_last),
    .spectrum_data     (spectrum_data),
    .spectrum_ready    (spectrum_ready),
    .pm_stop_req       (pm_stop_req),
    .pm_stop_ack       (pm_stop_ack),
    // no gate FIFO or dealer in this bench, so the processing branch's input is always idle
    .input_idle        (1'b1),
    .freeze            (freeze),
    .record_sent       (record_sent)
  );

  // Case files
  logic [95:0] stimulus [4][MAX_LINES];
  logic [65:0] expected [4][MAX_GATES * RECORD_BEATS];
  int          line_count [4];
  int          gate_count [4];

  task automatic load_case();
    logic [95:0] stim_words [MAX_LINES + 1];
    logic [65:0] expect_words [MAX_GATES * RECORD_BEATS + 1];
    for (int lane = 0; lane < 4; lane++) begin
      $readmemh($sformatf("%s/lane%0d.stim.hex", case_dir, lane), stim_words);
      $readmemh($sformatf("%s/lane%0d.expect.hex", case_dir, lane), expect_words);
      line_count[lane] = int'(stim_words[0]);
      gate_count[lane] = int'(expect_words[0]);
      if (line_count[lane] > MAX_LINES || gate_count[lane] > MAX_GATES) begin
        $fatal(1, "case too large for lane %0d", lane);
      end
      for (int line = 0; line < line_count[lane]; line++) begin
        stimulus[lane][line] = stim_words[line + 1];
      end
      for (int beat = 0; beat < gate_count[lane] * RECORD_BEATS; beat++) begin
        expected[lane][beat] = expect_words[beat + 1];
      end
      $display("lane %0d: %0d cycles, %0d gates", lane, line_count[lane], gate_count[lane]);
    end
  endtask

  // Play the partition streams on the processing clock
  logic [3:0] stimulus_done = 4'b0000;

  for (genvar lane = 0; lane < 4; lane++) begin : g_driver
    logic [95:0] word;
    int          line = 0;

    assign word = line < line_count[lane] ? stimulus[lane][line] : 96'd0;
    assign {result_valid[lane], result_first[lane], result_sideband[lane], result_bin[lane],
            result_code[lane], result_done[lane], result_gate[lane], result_emission[lane],
            result_history[lane], result_centroid_plus[lane], result_centroid_minus[lane],
            result_zero[lane], result_kz[lane], result_kx[lane]} = word[91:0];

    always @(posedge processing_clk) begin
      if (rst_n && line < line_count[lane]) begin
        line <= line + 1;
      end
      if (rst_n && line >= line_count[lane]) begin
        stimulus_done[lane] <= 1'b1;
      end
    end
  end

  // Drive spectrum_ready in random bursts with the requested duty, or in a fixed pattern
  int ready_run = 0;
  int ready_count = 0;

  always @(posedge clk_dsp) begin
    ready_count <= ready_count + 1;
    if (ready_period > 0) begin
      spectrum_ready <= (ready_count + ready_phase) % ready_period < ready_high;
    end else if (ready_run > 0) begin
      ready_run <= ready_run - 1;
    end else begin
      spectrum_ready <= $urandom_range(99) < ready_percent;
      ready_run <= $urandom_range(ready_burst - 1);
    end
  end

  // Check the valid and ready protocol at the port
  logic        held_valid = 1'b0;
  logic [65:0] held_word;
  int          errors = 0;

  always @(posedge clk_dsp) begin
    if (rst_n) begin
      if ($isunknown({spectrum_valid, spectrum_first, spectrum_last, pm_stop_ack, freeze, record_sent,
                      lane_record_ready, lane_record_read, lane_beat_valid, record_dropped})) begin
        $error("control output unknown after reset");
        errors++;
      end
      if (spectrum_valid && $isunknown(spectrum_data)) begin
        $error("spectrum_data unknown in a valid beat");
        errors++;
      end
      if (held_valid && !spectrum_valid) begin
        $error("spectrum_valid fell before its beat was taken");
        errors++;
      end
      if (held_valid && spectrum_valid && {spectrum_first, spectrum_last, spectrum_data} != held_word) begin
        $error("beat changed while waiting for spectrum_ready");
        errors++;
      end
      if (pm_stop_ack && spectrum_valid) begin
        $error("spectrum_valid high while pm_stop_ack is high");
        errors++;
      end
      held_valid <= spectrum_valid && !spectrum_ready;
      held_word <= {spectrum_first, spectrum_last, spectrum_data};
    end
  end

  // Collect records and compare them with the model
  int         received [4];
  int         last_index [4];
  int         beat_number = 0;
  int         record_lane = 0;
  int         record_index = 0;
  int         records_received = 0;
  int         drops_counted = 0;
  int         records_counted = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      received[lane] = 0;
      last_index[lane] = -1;
    end
  end

  always @(posedge clk_dsp) begin
    if (rst_n && spectrum_valid && spectrum_ready) begin
      if (beat_number == 0) begin
        if (!spectrum_first) begin
          $error("record does not start with spectrum_first");
          errors++;
        end
        record_lane = int'(spectrum_data[1:0]);
        record_index = int'(spectrum_data[15:8]) * 32 + int'(spectrum_data[6:2]);
        if (record_index >= gate_count[record_lane] || record_index <= last_index[record_lane]) begin
          $error("lane %0d record %0d out of order or unknown (last %0d)", record_lane, record_index,
                 last_index[record_lane]);
          errors++;
        end
        last_index[record_lane] = record_index;
      end
      if (record_index < gate_count[record_lane]) begin
        if ({spectrum_first, spectrum_last, spectrum_data}
            != expected[record_lane][record_index * RECORD_BEATS + beat_number]) begin
          $error("lane %0d record %0d beat %0d: got %h, expected %h", record_lane, record_index, beat_number,
                 {spectrum_first, spectrum_last, spectrum_data},
                 expected[record_lane][record_index * RECORD_BEATS + beat_number]);
          errors++;
        end
      end
      if (beat_number == RECORD_BEATS - 1) begin
        beat_number = 0;
        received[record_lane]++;
        records_received++;
      end else begin
        beat_number++;
      end
    end
  end

  // Count drops on the processing clock, records sent on the free clock
  always @(posedge processing_clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        drops_counted += int'(record_dropped[lane]);
      end
    end
  end

  always @(posedge clk_dsp) begin
    if (rst_n && record_sent) begin
      records_counted++;
    end
  end

  // Raise stop requests at random points, some of them with the clock stopped after the acknowledge
  int stops_done = 0;
  int stops_in_record = 0;

  task automatic stop_once();
    int hold;
    #($urandom_range(8000, 1) * 1ps);
    pm_stop_req = 1'b1;
    wait (pm_stop_ack);
    if (beat_number != 0) begin
      stops_in_record++;
    end
    if (spectrum_valid) begin
      $error("pm_stop_ack raised with spectrum_valid high");
      errors++;
    end
    if (!freeze) begin
      $error("pm_stop_ack raised before the processing clock was frozen");
      errors++;
    end
    hold = $urandom_range(300, 1);
    if (stop_clock_cycles > 0 && $urandom_range(1)) begin
      repeat ($urandom_range(20)) @(posedge clk_dsp);
      clock_running = 1'b0;
      #($urandom_range(stop_clock_cycles, 1) * 8.333ns);
      clock_running = 1'b1;
    end
    repeat (hold) @(posedge clk_dsp);
    #($urandom_range(8000, 1) * 1ps);
    pm_stop_req = 1'b0;
    wait (!pm_stop_ack);
    stops_done++;
  endtask

  // Main sequence
  int cycles = 0;

  always @(posedge clk_dsp) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: %0d records after %0d cycles", records_received, cycles);
    end
  end

  initial begin
    int total_gates;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "case";
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("ready_burst=%d", ready_burst)) ready_burst = 1;
    if (!$value$plusargs("ready_period=%d", ready_period)) ready_period = 0;
    if (!$value$plusargs("ready_high=%d", ready_high)) ready_high = 0;
    if (!$value$plusargs("ready_phase=%d", ready_phase)) ready_phase = 0;
    if (!$value$plusargs("stops=%d", stop_count)) stop_count = 0;
    if (!$value$plusargs("stop_clock=%d", stop_clock_cycles)) stop_clock_cycles = 0;
    if (!$value$plusargs("expect_drops=%d", expect_drops)) expect_drops = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("case %s: ready %0d%% in bursts up to %0d, %0d stops, FFT_POINTS %0d", case_dir, ready_percent,
             ready_burst, stop_count, FFT_POINTS);
    load_case();
    total_gates = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total_gates += gate_count[lane];
    end

    // Release reset
    repeat (5) @(posedge clk_dsp);
    rst_n = 1'b1;

    // Stop now and then while the streams play
    fork
      begin
        for (int stop = 0; stop < stop_count; stop++) begin
          repeat ($urandom_range(2000, 200)) @(posedge clk_dsp);
          stop_once();
        end
      end
    join_none

    // Wait for the streams to end and the queue to drain
    wait (stimulus_done == 4'b1111 && stops_done == stop_count);
    ready_percent = 100;
    ready_period = 0;
    repeat (600) @(posedge clk_dsp);

    $display("records: %0d received, %0d dropped, %0d counted as sent, %0d gates, %0d stops (%0d in mid-record)",
             records_received, drops_counted, records_counted, total_gates, stops_done, stops_in_record);
    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: %0d of %0d records", lane, received[lane], gate_count[lane]);
    end
    if (records_received + drops_counted != total_gates) begin
      $error("records received and dropped do not add up to the gates sent");
      errors++;
    end
    if (records_counted != records_received) begin
      $error("record_sent pulses differ from records received");
      errors++;
    end
    if (expect_drops == 0 && drops_counted != 0) begin
      $error("records dropped within the ready duty");
      errors++;
    end
    if (expect_drops > 0 && drops_counted == 0) begin
      $error("overload run dropped nothing");
      errors++;
    end
    if (beat_number != 0) begin
      $error("a record was left unfinished");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
