// Port timing bench

`timescale 1ps / 1ps

module vdp_top_rate_tb;
  import vdp_pkg::*;

  localparam int DSP_HALF_PS = 4167;
  localparam int BF_HALF_PS = 2 * DSP_HALF_PS;
  localparam int APB_HALF_PS = 10000;
  localparam int GATES = 128;

  // Options
  int emissions;
  int emission_cycles;
  int gate_shift;
  int gate_samples;
  int gate_samples_most;
  int gate_idle_most;
  int bf_offset_ps;
  int ready_period;
  int ready_high;
  int ready_phase;
  int window_short;
  int high_short;
  int window_long;
  int high_long;
  int latency_bound;
  int gap_least;
  int expect_drops;
  int soft_reset;
  int soft_reset_ns;
  int seed;

  // Clocks and reset
  logic clk_dsp = 1'b0;
  logic clk_bf = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_n = 1'b0;

  always #(DSP_HALF_PS) clk_dsp = !clk_dsp;
  always #(APB_HALF_PS) clk_apb = !clk_apb;

  initial begin
    if (!$value$plusargs("bf_offset_ps=%d", bf_offset_ps)) bf_offset_ps = 1000;
    #(bf_offset_ps);
    forever #(BF_HALF_PS) clk_bf = !clk_bf;
  end

  // Device
  logic        bf_valid = 1'b0;
  logic        bf_emission = 1'b0;
  logic        bf_gate = 1'b0;
  logic [63:0] bf_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        spectrum_valid;
  logic        spectrum_first;
  logic        spectrum_last;
  logic [63:0] spectrum_data;
  logic        spectrum_ready = 1'b1;
  logic        pm_stop_ack;
  logic [21:0] scan_out;

  vdp_top dut (
    .clk_dsp        (clk_dsp),
    .clk_bf         (clk_bf),
    .clk_apb        (clk_apb),
    .scan_clk       (1'b0),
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
    .spectrum_ready (spectrum_ready),
    .pm_stop_req    (1'b0),
    .pm_stop_ack    (pm_stop_ack)
  );

  // Count clk_dsp edges
  longint dsp_edge = 0;
  bit     running = 1'b0;

  always @(posedge clk_dsp) begin
    dsp_edge = dsp_edge + 1;
  end

  // Drive spectrum_ready in a repeating pattern, or as low as two windows allow
  int ready_cycle = 0;
  int short_history [];
  int long_history [];
  int short_count = 0;
  int long_count = 0;
  int short_fewest = 1 << 30;
  int long_fewest = 1 << 30;

  always @(posedge clk_dsp) begin
    if (running) begin
      logic ready;

      if (ready_period > 0) begin
        ready = (ready_cycle + ready_phase) % ready_period < ready_high;
      end else if (window_short > 0) begin
        ready = ready_cycle < ready_phase
                || short_count - short_history[ready_cycle % window_short] < high_short
                || long_count - long_history[ready_cycle % window_long] < high_long;
        short_count += int'(ready) - short_history[ready_cycle % window_short];
        long_count += int'(ready) - long_history[ready_cycle % window_long];
        short_history[ready_cycle % window_short] = int'(ready);
        long_history[ready_cycle % window_long] = int'(ready);
        if (ready_cycle >= window_long) begin
          short_fewest = short_count < short_fewest ? short_count : short_fewest;
          long_fewest = long_count < long_fewest ? long_count : long_fewest;
        end
      end else begin
        ready = 1'b1;
      end
      spectrum_ready <= ready;
      ready_cycle++;
    end
  end

  // Write one register
  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (!apb_pready);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Gate close edges by emission and gate, and the port's records
  longint close_edge [int];
  longint header_edge [4];
  longint header_gap [4];
  int     records = 0;
  int     late = 0;
  longint latency_longest = 0;
  longint latency_shortest = 1 << 30;
  longint after_header_longest = 0;
  int     after_header_count = 0;
  longint gap_late_largest = -(1 << 30);
  longint last_beat_edge = -2;
  int     port_held = 0;

  function automatic int gate_key(int emission, int gate);
    return (emission % 256) * GATES + gate;
  endfunction

  always @(posedge clk_dsp) begin
    if (running && spectrum_valid && spectrum_ready && spectrum_first) begin
      int     gate;
      int     emission;
      int     partition;
      longint latency;
      longint gap;

      gate = int'(spectrum_data[6:0]);
      emission = int'(spectrum_data[15:8]);
      partition = gate % 4;
      records++;
      if (!close_edge.exists(gate_key(emission, gate))) begin
        $error("record of gate %0d emission %0d was never sent", gate, emission);
      end else begin
        latency = dsp_edge - close_edge[gate_key(emission, gate)];
        gap = close_edge[gate_key(emission, gate)] - header_edge[partition];
        latency_longest = latency > latency_longest ? latency : latency_longest;
        latency_shortest = latency < latency_shortest ? latency : latency_shortest;

        // Hold to the bound only gates that close late enough, with the port free
        if (dsp_edge == last_beat_edge + 1) begin
          port_held++;
        end else begin
          if (latency > latency_bound)
            gap_late_largest = gap > gap_late_largest ? gap : gap_late_largest;
          if (gap >= gap_least) begin
            after_header_count++;
            after_header_longest = latency > after_header_longest ? latency : after_header_longest;
            if (latency > latency_bound)
              late++;
          end
        end
        if ($test$plusargs("trace"))
          $display("record p %0d gate %0d emission %0d: %0d edges, closed %0d after the previous header", partition,
                   gate, emission, latency, gap);
      end
      header_edge[partition] = dsp_edge;
    end
    if (running && spectrum_valid && spectrum_ready && spectrum_last)
      last_beat_edge = dsp_edge;
  end

  // Steps of the first record of an emission in partition 0, from a drained partition
  longint step_close;
  longint step_start;
  longint step_first;
  longint step_code;
  longint step_done;
  bit     step_armed = 1'b0;

  always @(posedge clk_dsp) begin
    if (step_armed) begin
      if (dut.u_partition0.u_read_sequencer.start && step_start < 0)
        step_start = dsp_edge;
      if (dut.u_partition0.result_valid && dut.u_partition0.result_first && step_first < 0)
        step_first = dsp_edge;
      if (dut.u_partition0.result_valid && step_first >= 0 && step_done < 0)
        step_code = dsp_edge;
      if (dut.u_partition0.result_done && step_done < 0)
        step_done = dsp_edge;
      if (spectrum_valid && spectrum_ready && spectrum_first && spectrum_data[6:0] == 7'd0) begin
        $display("steps of gate 0: sequencer start %0d, result_first %0d, last code %0d, result_done %0d, header %0d",
                 step_start - step_close, step_first - step_close, step_code - step_close,
                 step_done - step_close, dsp_edge - step_close);
        step_armed = 1'b0;
      end
    end
  end

  // Find the first clk_bf edge after a soft reset from which the front end takes a marker
  realtime write_time = 0;
  int      bf_edges = 0;
  int      last_blocked = 0;
  realtime bf_edge_time [$];

  always @(posedge clk_bf) begin
    if (write_time > 0) begin
      bf_edges++;
      bf_edge_time.push_back($realtime);
    end
  end

  always @(negedge clk_bf) begin
    if (write_time > 0 && dut.u_bf_frontend.blocked)
      last_blocked = bf_edges + 1;
  end

  task automatic start_soft_reset();
    #(soft_reset_ns * 1000.0);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= 12'h004;
    apb_pwdata <= soft_reset;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (!apb_pready);
    write_time = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Step the stream one clk_bf edge, noting the gate that the edge closes
  int closing_key = -1;
  int open_key = -1;

  task automatic stream_edge();
    @(posedge clk_bf);
    if (closing_key >= 0) begin
      close_edge[closing_key] = dsp_edge;
      if (closing_key % GATES == 0 && closing_key / GATES > 0) begin
        step_close = dsp_edge;
        step_start = -1;
        step_first = -1;
        step_done = -1;
        step_armed = 1'b1;
      end
      closing_key = -1;
    end
  endtask

  // Send the emissions. A full gate closes on the edge that takes its last sample, a short one on
  // the edge that takes the next marker. The last gate of an emission is always full.
  task automatic send_emissions();
    for (int emission = 0; emission < emissions; emission++) begin
      int cycles = 0;

      for (int gate = 0; gate < GATES; gate++) begin
        int samples;
        int idle;

        samples = gate_samples_most > gate_samples ? $urandom_range(gate_samples_most, gate_samples) : gate_samples;
        samples = gate == GATES - 1 ? 1 << gate_shift : samples;
        idle = gate_idle_most > 0 ? $urandom_range(gate_idle_most, 0) : 0;
        for (int sample = 0; sample < samples; sample++) begin
          stream_edge();
          bf_valid <= 1'b1;
          bf_emission <= gate == 0 && sample == 0;
          bf_gate <= sample == 0;
          bf_data <= {$urandom, $urandom};
          if (sample == 0 && open_key >= 0) begin
            closing_key = open_key;
            open_key = -1;
          end
          if (sample == (1 << gate_shift) - 1)
            closing_key = gate_key(emission, gate);
          else if (sample == samples - 1)
            open_key = gate_key(emission, gate);
          cycles++;
        end
        stream_edge();
        bf_valid <= 1'b0;
        bf_emission <= 1'b0;
        bf_gate <= 1'b0;
        cycles++;
        repeat (idle) stream_edge();
        cycles += idle;
      end
      if (cycles > emission_cycles)
        $fatal(1, "emission %0d takes %0d clk_bf cycles, more than %0d", emission, cycles, emission_cycles);
      repeat (emission_cycles - cycles) stream_edge();
    end
  endtask

  initial begin
    if (!$value$plusargs("emissions=%d", emissions)) emissions = 3;
    if (!$value$plusargs("emission_cycles=%d", emission_cycles)) emission_cycles = 2400;
    if (!$value$plusargs("gate_shift=%d", gate_shift)) gate_shift = 2;
    if (!$value$plusargs("gate_samples=%d", gate_samples)) gate_samples = 1 << gate_shift;
    if (!$value$plusargs("gate_samples_most=%d", gate_samples_most)) gate_samples_most = 0;
    if (!$value$plusargs("gate_idle_most=%d", gate_idle_most)) gate_idle_most = 0;
    if (!$value$plusargs("ready_period=%d", ready_period)) ready_period = 0;
    if (!$value$plusargs("ready_high=%d", ready_high)) ready_high = 0;
    if (!$value$plusargs("ready_phase=%d", ready_phase)) ready_phase = 0;
    if (!$value$plusargs("window_short=%d", window_short)) window_short = 0;
    if (!$value$plusargs("high_short=%d", high_short)) high_short = 0;
    if (!$value$plusargs("window_long=%d", window_long)) window_long = 0;
    if (!$value$plusargs("high_long=%d", high_long)) high_long = 0;
    if (!$value$plusargs("latency_bound=%d", latency_bound)) latency_bound = 1 << 30;
    if (!$value$plusargs("gap_least=%d", gap_least)) gap_least = 0;
    if (!$value$plusargs("expect_drops=%d", expect_drops)) expect_drops = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("soft_reset=%d", soft_reset)) soft_reset = 0;
    if (!$value$plusargs("soft_reset_ns=%d", soft_reset_ns)) soft_reset_ns = 0;
    void'($urandom(seed));
    short_history = new[window_short > 0 ? window_short : 1];
    long_history = new[window_long > 0 ? window_long : 1];
    foreach (header_edge[partition]) header_edge[partition] = -(1 << 30);

    // Reset, then set the gate length
    #100000;
    rst_n = 1'b1;
    if (gate_shift != 2) apb_write(12'h008, gate_shift);
    repeat (100) @(posedge clk_apb);
    $display("FFT_POINTS %0d, %0d emissions of %0d clk_bf cycles, gates of %0d to %0d samples, idle up to %0d",
             FFT_POINTS, emissions, emission_cycles, gate_samples,
             gate_samples_most > gate_samples ? gate_samples_most : gate_samples, gate_idle_most);
    running = 1'b1;

    if (soft_reset != 0)
      fork
        start_soft_reset();
      join_none
    send_emissions();
    repeat (2000) @(posedge clk_dsp);

    // Report
    if (window_short > 0)
      $display("spectrum_ready high in at least %0d of every %0d and %0d of every %0d cycles", short_fewest,
               window_short, long_fewest, window_long);
    else if (ready_period > 0)
      $display("spectrum_ready high in %0d of every %0d cycles, phase %0d", ready_high, ready_period, ready_phase);
    $display("records: %0d received, %0d dropped, %0d gates", records, dut.u_record_counters.record_drops,
             emissions * GATES);
    $display("latency: %0d to %0d edges", latency_shortest, latency_longest);
    $display("latency: %0d records followed another record's last beat", port_held);
    $display("latency: %0d records from gates closed %0d or more edges after their partition's previous header, longest %0d, %0d over %0d",
             after_header_count, gap_least, after_header_longest, late, latency_bound);
    $display("latency: the gates of records over %0d edges closed at most %0d edges after the previous header",
             latency_bound, gap_late_largest);
    if (soft_reset != 0)
      $display("soft reset %0d written at %0.1f ns: first marker free on clk_bf edge %0d after the write, %0.1f ns",
               soft_reset, write_time / 1000.0, last_blocked + 1, (bf_edge_time[last_blocked] - write_time) / 1000.0);
    if (late > 0)
      $display("FAIL: %0d records over the latency bound", late);
    else if (soft_reset != 0)
      $display("PASS");
    else if (records + int'(dut.u_record_counters.record_drops) != emissions * GATES)
      $display("FAIL: records received and dropped do not add up to the gates sent");
    else if (expect_drops >= 0 && int'(dut.u_record_counters.record_drops) != expect_drops)
      $display("FAIL: %0d records dropped, %0d expected", dut.u_record_counters.record_drops, expect_drops);
    else
      $display("PASS");
    $finish;
  end

endmodule
