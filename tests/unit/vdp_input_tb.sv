// Front end, gate FIFO and dealer unit testbench

`timescale 1ns/1ps

module vdp_input_tb;
  import vdp_pkg::*;

  localparam int MAX_EMISSIONS = 64;

  // clocks
  logic clk_dsp = 1'b0;
  logic clk_bf = 1'b0;
  logic clk_apb = 1'b0;
  logic bf_running = 1'b1;

  always #4.1665 clk_dsp = ~clk_dsp;
  always #10.0 clk_apb = ~clk_apb;
  always #8.3335 begin
    if (bf_running || clk_bf) begin
      clk_bf = ~clk_bf;
    end
  end

  logic rst_n = 1'b0;
  logic soft_reset_dsp = 1'b0;
  logic soft_reset_bf = 1'b0;
  logic freeze = 1'b0;

  logic dsp_clk;
  logic processing_clk;
  logic bf_clk;
  logic apb_clk;
  logic dsp_rst_n;
  logic bf_rst_n;
  logic apb_rst_n;
  logic apb_por_rst_n;
  logic dsp_bf_in_reset;

  logic        bf_valid = 1'b0;
  logic        bf_emission = 1'b0;
  logic        bf_gate = 1'b0;
  logic [63:0] bf_data = '0;
  logic [2:0]  gate_shift = 3'd2;

  logic                   fifo_write;
  logic [ENTRY_WIDTH-1:0] fifo_write_entry;
  logic                   fifo_full;
  logic                   fifo_restart;
  logic                   restart_request;
  logic                   restart_acknowledge;
  logic                   fifo_read;
  logic                   fifo_valid;
  logic [ENTRY_WIDTH-1:0] fifo_read_entry;
  logic                   restart_seen;
  logic [15:0]            marker_drops;
  logic [15:0]            fifo_overflows;

  logic [3:0]  stage_load;
  logic [3:0][FILL_WIDTH-1:0] stage_fill;
  logic [63:0] stage_data;
  logic        stage_flush;
  logic [3:0]  stage_accepted;
  logic [3:0]  stage_flush_done;

  logic        sample_valid [4];
  logic [63:0] sample_data [4];
  logic        sample_empty [4];
  logic        sample_ready [4];
  logic        sample_flush [4];
  logic        sample_flush_done [4];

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
    .soft_reset_apb   (1'b0),
    .freeze           (freeze),
    .dsp_clk          (dsp_clk),
    .processing_clk   (processing_clk),
    .bf_clk           (bf_clk),
    .apb_clk          (apb_clk),
    .dsp_rst_n        (dsp_rst_n),
    .bf_rst_n         (bf_rst_n),
    .apb_rst_n        (apb_rst_n),
    .apb_por_rst_n    (apb_por_rst_n),
    .apb_dsp_in_reset (),
    .apb_bf_in_reset  (),
    .dsp_apb_in_reset (),
    .dsp_bf_in_reset  (dsp_bf_in_reset),
    .bf_apb_in_reset  ()
  );

  vdp_bf_frontend u_bf_frontend (
    .clk                 (bf_clk),
    .rst_n               (bf_rst_n),
    .bf_valid            (bf_valid),
    .bf_emission         (bf_emission),
    .bf_gate             (bf_gate),
    .bf_data             (bf_data),
    .setting_gate_shift  (gate_shift),
    .fifo_write          (fifo_write),
    .fifo_entry          (fifo_write_entry),
    .fifo_full           (fifo_full),
    .fifo_restart        (fifo_restart),
    .restart_request     (restart_request),
    .restart_acknowledge (restart_acknowledge),
    .marker_drops        (marker_drops),
    .fifo_overflows      (fifo_overflows)
  );

  vdp_gate_fifo u_gate_fifo (
    .write_clk             (bf_clk),
    .write_rst_n           (bf_rst_n),
    .scan_en               (1'b0),
    .write                 (fifo_write),
    .write_entry           (fifo_write_entry),
    .write_full            (fifo_full),
    .write_restart         (fifo_restart),
    .write_restart_request (restart_request),
    .read_clk              (processing_clk),
    .read_rst_n            (dsp_rst_n),
    .read                  (fifo_read),
    .read_valid            (fifo_valid),
    .read_entry            (fifo_read_entry),
    .read_restart          (restart_seen)
  );

  vdp_dealer u_dealer (
    .clk                 (processing_clk),
    .rst_n               (dsp_rst_n),
    .scan_en             (1'b0),
    .fifo_valid          (fifo_valid),
    .fifo_entry          (fifo_read_entry),
    .fifo_read           (fifo_read),
    .restart_seen        (restart_seen),
    .bf_in_reset         (dsp_bf_in_reset),
    .restart_acknowledge (restart_acknowledge),
    .stage_load          (stage_load),
    .stage_fill          (stage_fill),
    .stage_data          (stage_data),
    .stage_flush         (stage_flush),
    .stage_accepted      (stage_accepted),
    .stage_flush_done    (stage_flush_done)
  );

  for (genvar p = 0; p < 4; p++) begin : g_partition
    vdp_dealer_stage u_stage (
      .clk               (processing_clk),
      .rst_n             (dsp_rst_n),
      .scan_en           (1'b0),
      .load              (stage_load[p]),
      .load_fill         (stage_fill[p]),
      .load_data         (stage_data),
      .flush             (stage_flush),
      .accepted          (stage_accepted[p]),
      .flush_done        (stage_flush_done[p]),
      .sample_valid      (sample_valid[p]),
      .sample_data       (sample_data[p]),
      .sample_empty      (sample_empty[p]),
      .sample_ready      (sample_ready[p]),
      .sample_flush      (sample_flush[p]),
      .sample_flush_done (sample_flush_done[p])
    );
  end

  // partition models: random ready, flush answered after a few cycles
  int unsigned ready_percent = 70;
  logic        hold_ready = 1'b0;
  logic [63:0] received_data [4][$];
  logic        received_empty [4][$];
  int          flushes_seen = 0;

  for (genvar p = 0; p < 4; p++) begin : g_model
    int flush_cycles;

    always @(posedge processing_clk or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        sample_ready[p] <= 1'b0;
        sample_flush_done[p] <= 1'b0;
        flush_cycles = 0;
        received_data[p].delete();
        received_empty[p].delete();
      end else begin
        if (sample_valid[p] && sample_ready[p]) begin
          received_data[p].push_back(sample_data[p]);
          received_empty[p].push_back(sample_empty[p]);
        end
        if (sample_flush[p]) begin
          flush_cycles++;
          if (flush_cycles == 1) begin
            received_data[p].delete();
            received_empty[p].delete();
            if (p == 0) begin
              flushes_seen++;
            end
          end
          sample_flush_done[p] <= flush_cycles > 5 + 3 * p;
          sample_ready[p] <= 1'b0;
        end else begin
          flush_cycles = 0;
          sample_flush_done[p] <= 1'b0;
          sample_ready[p] <= !hold_ready && ($urandom_range(99) < ready_percent);
        end
      end
    end
  end

  // expected entries per emission since the last reset or flush
  logic [63:0] expected_data [MAX_EMISSIONS][GATES];
  int          expected_kind [MAX_EMISSIONS][GATES];
  int          emissions = 0;
  int          errors = 0;

  localparam int KIND_DATA = 0;
  localparam int KIND_EMPTY = 1;
  localparam int KIND_CUT = 2;

  // drive one clk_bf cycle
  task automatic drive(input logic valid, input logic emission, input logic gate, input logic [63:0] data);
    @(negedge clk_bf);
    bf_valid = valid;
    bf_emission = emission;
    bf_gate = gate;
    bf_data = data;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(1'b0, 1'b0, 1'b0, $urandom());
    end
  endtask

  // Play one emission of gate_count gates. Gates listed in short_gate close
  // early at the next marker after short_samples samples.
  task automatic play_emission(input int gate_count, input int short_every, input int kind_after);
    int samples;
    int shift;
    logic signed [21:0] sum [4];
    logic [63:0] value;
    logic [63:0] entry;

    shift = gate_shift;
    for (int gate = 0; gate < GATES; gate++) begin
      expected_kind[emissions][gate] = KIND_EMPTY;
      expected_data[emissions][gate] = '0;
    end

    for (int gate = 0; gate < gate_count; gate++) begin
      samples = (short_every != 0 && gate % short_every == 3) ? 1 + gate % 3 : 1 << shift;
      for (int c = 0; c < 4; c++) begin
        sum[c] = '0;
      end
      for (int s = 0; s < samples; s++) begin
        value = {$urandom(), $urandom()};
        for (int c = 0; c < 4; c++) begin
          sum[c] = sum[c] + 22'($signed(value[16*c +: 16]));
        end
        if ($urandom_range(3) == 0) begin
          idle(1);
        end
        drive(1'b1, (gate == 0 && s == 0), (s == 0), value);
      end
      for (int c = 0; c < 4; c++) begin
        entry[16*c +: 16] = 16'(sum[c] >>> shift);
      end
      expected_data[emissions][gate] = entry;
      expected_kind[emissions][gate] = (gate >= kind_after) ? KIND_CUT : KIND_DATA;

      // stray samples after a gate closed by count are ignored
      if (samples == (1 << shift) && gate % 9 == 5) begin
        drive(1'b1, 1'b0, 1'b0, {$urandom(), $urandom()});
      end
    end
    emissions++;
  endtask

  // samples and gate markers that no emission marker opened
  task automatic play_orphans(input int gates);
    for (int gate = 0; gate < gates; gate++) begin
      for (int s = 0; s < 4; s++) begin
        drive(1'b1, 1'b0, (s == 0), {$urandom(), $urandom()});
      end
    end
  endtask

  // compare what the partitions received with the expected emissions
  task automatic check(input string name, input int first_emission);
    int count;
    int emission;
    int gate;
    int cut_from [MAX_EMISSIONS];

    for (int e = 0; e < MAX_EMISSIONS; e++) begin
      cut_from[e] = GATES;
    end

    for (int p = 0; p < 4; p++) begin
      count = received_data[p].size();
      if (count != (emissions - first_emission) * LOCAL_GATES) begin
        $error("%s: partition %0d received %0d entries, expected %0d", name, p, count, (emissions - first_emission) * LOCAL_GATES);
        errors++;
      end
      for (int i = 0; i < count && i < (emissions - first_emission) * LOCAL_GATES; i++) begin
        emission = first_emission + i / LOCAL_GATES;
        gate = (i % LOCAL_GATES) * 4 + p;
        case (expected_kind[emission][gate])
          KIND_DATA: begin
            if (received_empty[p][i] || received_data[p][i] !== expected_data[emission][gate]) begin
              $error("%s: emission %0d gate %0d: got empty %0d data %h, expected %h", name, emission, gate, received_empty[p][i], received_data[p][i], expected_data[emission][gate]);
              errors++;
            end
          end
          KIND_EMPTY: begin
            if (!received_empty[p][i]) begin
              $error("%s: emission %0d gate %0d: expected an empty entry", name, emission, gate);
              errors++;
            end
          end
          default: begin
            if (received_empty[p][i]) begin
              if (gate < cut_from[emission]) begin
                cut_from[emission] = gate;
              end
            end else if (received_data[p][i] !== expected_data[emission][gate]) begin
              $error("%s: emission %0d gate %0d: data %h, expected %h", name, emission, gate, received_data[p][i], expected_data[emission][gate]);
              errors++;
            end
          end
        endcase
      end
    end

    // a cut emission is whole up to the cut and empty after it
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < received_data[p].size(); i++) begin
        emission = first_emission + i / LOCAL_GATES;
        gate = (i % LOCAL_GATES) * 4 + p;
        if (emission < emissions && expected_kind[emission][gate] == KIND_CUT && gate > cut_from[emission] && !received_empty[p][i]) begin
          $error("%s: emission %0d gate %0d delivered after the cut at gate %0d", name, emission, gate, cut_from[emission]);
          errors++;
        end
      end
    end
    $display("%0t %s: %0d emissions checked, %0d errors so far", $time, name, emissions - first_emission, errors);
  endtask

  task automatic wait_delivered(input int cycles);
    repeat (cycles) @(posedge clk_dsp);
  endtask

  task automatic restart_phase();
    for (int p = 0; p < 4; p++) begin
      received_data[p].delete();
      received_empty[p].delete();
    end
    emissions = 0;
  endtask

  // watchdog
  initial begin
    #3ms;
    $error("watchdog expired");
    $fatal(1, "UNIT FAIL");
  end

  int stop_entries;

  initial begin
    $display("input unit test: reset");
    repeat (5) @(posedge clk_apb);
    rst_n = 1'b1;
    wait (restart_request == 1'b0);
    idle(20);

    // normal traffic with a short emission and early-closed gates
    $display("%0t normal traffic", $time);
    play_orphans(3);
    play_emission(128, 0, GATES);
    play_emission(128, 11, GATES);
    play_emission(64, 0, GATES);
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("normal", 0);

    // every gate shift, applied at the emission marker
    $display("%0t gate shifts", $time);
    restart_phase();
    for (int shift = 3; shift <= 6; shift++) begin
      gate_shift = 3'(shift);
      play_emission(24, 5, GATES);
    end
    gate_shift = 3'd2;
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("gate shifts", 0);

    // extra gate markers past gate 127 are dropped and counted
    $display("%0t markers past gate 127", $time);
    restart_phase();
    play_emission(128, 0, GATES);
    drive(1'b1, 1'b0, 1'b1, '0);
    drive(1'b1, 1'b0, 1'b1, '0);
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("markers", 0);
    if (marker_drops != 16'd2) begin
      $error("marker drops %0d, expected 2", marker_drops);
      errors++;
    end

    // stop clk_bf right after the last sample of gate 127
    $display("%0t clk_bf stop after the last sample", $time);
    restart_phase();
    play_emission(128, 0, GATES);
    @(posedge clk_bf);
    #1 bf_running = 1'b0;
    bf_valid = 1'b0;
    wait_delivered(300);
    stop_entries = received_data[3].size();
    if (stop_entries != LOCAL_GATES || received_empty[3][stop_entries-1] || received_data[3][stop_entries-1] !== expected_data[0][127]) begin
      $error("gate 127 did not reach partition 3 while clk_bf was stopped (%0d entries)", stop_entries);
      errors++;
    end
    #500 bf_running = 1'b1;
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("bf stop", 0);

    // freeze the processing branch in mid-traffic
    $display("%0t processing freeze", $time);
    restart_phase();
    fork
      begin
        play_emission(128, 0, GATES);
        play_emission(128, 0, GATES);
      end
      begin
        for (int i = 0; i < 20; i++) begin
          repeat ($urandom_range(200, 20)) @(posedge clk_dsp);
          freeze <= 1'b1;
          repeat ($urandom_range(100, 1)) @(posedge clk_dsp);
          freeze <= 1'b0;
        end
      end
    join
    idle(200);
    wait_delivered(400);
    check("freeze", 0);

    // clk_bf reset alone in mid-emission
    $display("%0t clk_bf reset", $time);
    restart_phase();
    fork
      play_emission(128, 0, GATES);
      begin
        repeat (300) @(posedge clk_bf);
        soft_reset_bf = 1'b1;
        repeat (8) @(posedge clk_apb);
        soft_reset_bf = 1'b0;
      end
    join
    if (flushes_seen < 2) begin
      $error("no flush after the clk_bf reset");
      errors++;
    end
    restart_phase();
    play_emission(128, 0, GATES);
    play_emission(128, 7, GATES);
    idle(200);
    wait_delivered(400);
    check("bf reset", 0);

    // clk_dsp reset alone in mid-emission
    $display("%0t clk_dsp reset", $time);
    restart_phase();
    fork
      play_emission(128, 0, GATES);
      begin
        repeat (400) @(posedge clk_bf);
        soft_reset_dsp = 1'b1;
        repeat (8) @(posedge clk_apb);
        soft_reset_dsp = 1'b0;
      end
    join
    restart_phase();
    play_emission(128, 0, GATES);
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("dsp reset", 0);

    // clk_dsp reset while clk_bf is stopped
    $display("%0t clk_dsp reset while clk_bf is stopped", $time);
    restart_phase();
    play_emission(100, 0, GATES);
    @(posedge clk_bf);
    #1 bf_running = 1'b0;
    bf_valid = 1'b0;
    soft_reset_dsp = 1'b1;
    repeat (8) @(posedge clk_apb);
    soft_reset_dsp = 1'b0;
    repeat (100) @(posedge clk_dsp);
    bf_running = 1'b1;
    restart_phase();
    play_orphans(20);
    play_emission(128, 0, GATES);
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("dsp reset, bf stopped", 0);

    // overflow: the partitions stall, the FIFO fills and the emission is cut
    $display("%0t overflow", $time);
    restart_phase();
    fork
      play_emission(128, 0, 0);
      begin
        repeat (200) @(posedge clk_dsp);
        hold_ready = 1'b1;
        repeat (700) @(posedge clk_dsp);
        hold_ready = 1'b0;
      end
    join
    idle(100);
    play_emission(128, 0, GATES);
    idle(200);
    wait_delivered(400);
    check("overflow", 0);
    if (fifo_overflows != 16'd1) begin
      $error("FIFO overflows %0d, expected 1", fifo_overflows);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
