// Crossing unit testbench

`timescale 1ns/1ps

module vdp_crossing_tb;
  import vdp_pkg::*;

  localparam int ADDRESS_WIDTH = $clog2(GATE_FIFO_DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;
  localparam real SOFT_RESET_NS = 160.0;
  localparam logic [15:0] SETTINGS_RESET = 16'h1234;
  localparam logic [15:0] STATUS_RESET = 16'h0000;

  // clocks
  logic clk_dsp = 1'b0;
  logic clk_bf = 1'b0;
  logic clk_apb = 1'b0;

  always #4.1665 clk_dsp = ~clk_dsp;
  initial #1.3 forever #8.3335 clk_bf = ~clk_bf;
  initial #2.9 forever #10.0 clk_apb = ~clk_apb;

  logic rst_n = 1'b0;
  logic soft_reset_dsp = 1'b0;
  logic soft_reset_bf = 1'b0;
  logic soft_reset_apb = 1'b0;

  logic dsp_clk;
  logic processing_clk;
  logic bf_clk;
  logic apb_clk;
  logic dsp_rst_n;
  logic bf_rst_n;
  logic apb_rst_n;
  logic apb_por_rst_n;
  logic apb_dsp_in_reset;
  logic dsp_apb_in_reset;
  logic dsp_bf_in_reset;

  logic        bf_valid = 1'b0;
  logic        bf_emission = 1'b0;
  logic        bf_gate = 1'b0;
  logic [63:0] bf_data = '0;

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

  logic        settings_update = 1'b0;
  logic [15:0] settings_source = 16'h8000;
  logic [15:0] settings_destination;
  logic        status_update = 1'b0;
  logic [15:0] status_source = 16'h8000;
  logic [15:0] status_destination;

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
    .apb_bf_in_reset  (),
    .dsp_apb_in_reset (dsp_apb_in_reset),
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
    .setting_gate_shift  (3'd2),
    .fifo_write          (fifo_write),
    .fifo_entry          (fifo_write_entry),
    .fifo_full           (fifo_full),
    .fifo_restart        (fifo_restart),
    .restart_request     (restart_request),
    .restart_acknowledge (restart_acknowledge),
    .marker_drops        (),
    .fifo_overflows      ()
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
    .read_empty            (),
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
    .idle                (),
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

  // settings shape: clk_apb to clk_dsp
  vdp_handshake_sync #(
    .WIDTH            (16),
    .RESET_VALUE      (SETTINGS_RESET),
    .SOURCE_GATE      (1'b1),
    .DESTINATION_GATE (1'b1)
  ) u_settings (
    .scan_en                   (1'b0),
    .source_clk                (apb_clk),
    .source_rst_n              (apb_rst_n),
    .source_peer_in_reset      (apb_dsp_in_reset),
    .source_update             (settings_update),
    .source_data               (settings_source),
    .source_pending            (),
    .destination_clk           (dsp_clk),
    .destination_rst_n         (dsp_rst_n),
    .destination_peer_in_reset (dsp_apb_in_reset),
    .destination_data          (settings_destination)
  );

  // the same without clock gates, the shape of the clk_bf settings copy
  logic [15:0] settings_free_destination;

  vdp_handshake_sync #(
    .WIDTH       (16),
    .RESET_VALUE (SETTINGS_RESET)
  ) u_settings_free (
    .scan_en                   (1'b0),
    .source_clk                (apb_clk),
    .source_rst_n              (apb_rst_n),
    .source_peer_in_reset      (apb_dsp_in_reset),
    .source_update             (settings_update),
    .source_data               (settings_source),
    .source_pending            (),
    .destination_clk           (dsp_clk),
    .destination_rst_n         (dsp_rst_n),
    .destination_peer_in_reset (dsp_apb_in_reset),
    .destination_data          (settings_free_destination)
  );

  // status shape: clk_dsp to clk_apb, sent again after every transfer
  vdp_handshake_sync #(
    .WIDTH            (16),
    .RESET_VALUE      (STATUS_RESET),
    .SOURCE_GATE      (1'b1),
    .DESTINATION_GATE (1'b1)
  ) u_status (
    .scan_en                   (1'b0),
    .source_clk                (dsp_clk),
    .source_rst_n              (dsp_rst_n),
    .source_peer_in_reset      (dsp_apb_in_reset),
    .source_update             (status_update),
    .source_data               (status_source),
    .source_pending            (),
    .destination_clk           (apb_clk),
    .destination_rst_n         (apb_rst_n),
    .destination_peer_in_reset (apb_dsp_in_reset),
    .destination_data          (status_destination)
  );

  // partition models: always ready, flush answered after a few cycles
  for (genvar p = 0; p < 4; p++) begin : g_model
    int flush_cycles;

    always @(posedge processing_clk or negedge dsp_rst_n) begin
      if (!dsp_rst_n) begin
        sample_ready[p] <= 1'b0;
        sample_flush_done[p] <= 1'b0;
        flush_cycles = 0;
      end else if (sample_flush[p]) begin
        flush_cycles++;
        sample_flush_done[p] <= flush_cycles > 3 + p;
        sample_ready[p] <= 1'b0;
      end else begin
        flush_cycles = 0;
        sample_flush_done[p] <= 1'b0;
        sample_ready[p] <= 1'b1;
      end
    end
  end

  int errors = 0;
  int reported [string];

  // Count one error, reporting the first few of each kind
  function automatic logic report(input string kind);
    errors++;
    if (!reported.exists(kind)) begin
      reported[kind] = 0;
    end
    reported[kind]++;
    return reported[kind] <= 5;
  endfunction

  // Record what the front end writes into each FIFO row
  logic [ENTRY_WIDTH-1:0] written [GATE_FIFO_DEPTH];
  logic                   row_written [GATE_FIFO_DEPTH];
  event                   first_written;
  realtime                reset_time = 0.0;
  logic                   reset_seen = 1'b0;
  int                     reads_after_reset = 0;
  int                     reads_checked = 0;

  initial begin
    for (int row = 0; row < GATE_FIFO_DEPTH; row++) begin
      row_written[row] = 1'b0;
    end
  end

  always @(posedge bf_clk) begin
    if (u_gate_fifo.accept) begin
      written[u_gate_fifo.write_binary[ADDRESS_WIDTH-1:0]] = fifo_write_entry;
      row_written[u_gate_fifo.write_binary[ADDRESS_WIDTH-1:0]] = 1'b1;
      if (fifo_write_entry[ENTRY_WIDTH-1]) begin
        ->first_written;
      end
    end
  end

  // Check every entry that the dealer takes against the front end's write of that row
  string case_name = "";

  always @(posedge processing_clk) begin
    logic [ADDRESS_WIDTH-1:0] row;

    if (dsp_rst_n && fifo_read) begin
      row = u_gate_fifo.read_binary[ADDRESS_WIDTH-1:0];
      reads_checked++;
      if (reset_seen) begin
        reads_after_reset++;
      end
      if (!row_written[row] || fifo_read_entry !== written[row]) begin
        if (report("fifo")) begin
          $display("FAIL: %s: the dealer took %h from row %0d at %0.3f ns, %0.3f ns after the clk_bf reset; the front end wrote %h",
                   case_name, fifo_read_entry, row, $realtime, $realtime - reset_time, written[row]);
        end
      end
    end
  end

  // Check every capture of a held copy against the values that its source sent
  bit settings_sent [logic [15:0]];
  bit status_sent [logic [15:0]];

  always @(posedge apb_clk) begin
    if (apb_rst_n && u_settings.start) begin
      settings_sent[settings_source] = 1'b1;
    end
    if (apb_rst_n && u_status.capture && !status_sent.exists(u_status.held)) begin
      if (report("status")) begin
        $display("FAIL: %s: the status copy captured %h at %0.3f ns, %0.3f ns after the reset, a value its source never sent",
                 case_name, u_status.held, $realtime, $realtime - reset_time);
      end
    end
  end

  always @(posedge dsp_clk) begin
    if (dsp_rst_n && u_status.start) begin
      status_sent[status_source] = 1'b1;
    end
    if (dsp_rst_n && u_settings.capture && !settings_sent.exists(u_settings.held)) begin
      if (report("settings")) begin
        $display("FAIL: %s: the settings copy captured %h at %0.3f ns, %0.3f ns after the reset, a value its source never sent",
                 case_name, u_settings.held, $realtime, $realtime - reset_time);
      end
    end
  end

  // Check that a destination copy changes only on an edge that captures
  logic        settings_capture_last = 1'b0;
  logic [15:0] settings_destination_last = '0;
  logic        status_capture_last = 1'b0;
  logic [15:0] status_destination_last = '0;

  always @(posedge dsp_clk) begin
    if (dsp_rst_n && settings_destination !== settings_destination_last && !settings_capture_last) begin
      if (report("settings")) begin
        $display("FAIL: %s: the settings copy changed from %h to %h at %0.3f ns on an edge without a capture",
                 case_name, settings_destination_last, settings_destination, $realtime);
      end
    end
    settings_capture_last <= dsp_rst_n && u_settings.capture;
    settings_destination_last <= settings_destination;
  end

  logic        settings_free_capture_last = 1'b0;
  logic [15:0] settings_free_destination_last = '0;

  always @(posedge dsp_clk) begin
    if (dsp_rst_n && settings_free_destination !== settings_free_destination_last && !settings_free_capture_last) begin
      if (report("settings")) begin
        $display("FAIL: %s: the ungated settings copy changed from %h to %h at %0.3f ns on an edge without a capture",
                 case_name, settings_free_destination_last, settings_free_destination, $realtime);
      end
    end
    settings_free_capture_last <= dsp_rst_n && u_settings_free.capture;
    settings_free_destination_last <= settings_free_destination;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n && status_destination !== status_destination_last && !status_capture_last) begin
      if (report("status")) begin
        $display("FAIL: %s: the status copy changed from %h to %h at %0.3f ns on an edge without a capture",
                 case_name, status_destination_last, status_destination, $realtime);
      end
    end
    status_capture_last <= apb_rst_n && u_status.capture;
    status_destination_last <= status_destination;
  end

  // drive one clk_bf cycle, away from the falling edge that takes the stream
  task automatic drive(input logic valid, input logic emission, input logic gate, input logic [63:0] data);
    @(posedge clk_bf);
    #1;
    bf_valid = valid;
    bf_emission = emission;
    bf_gate = gate;
    bf_data = data;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive(1'b0, 1'b0, 1'b0, '0);
    end
  endtask

  // one gate of four samples, the first with the markers
  task automatic play_gate(input logic emission);
    for (int s = 0; s < 4; s++) begin
      drive(1'b1, emission && s == 0, s == 0, {$urandom(), $urandom()} | 64'h1);
    end
  endtask

  task automatic play_emission();
    for (int gate = 0; gate < GATES; gate++) begin
      play_gate(gate == 0);
    end
  endtask

  localparam int DOMAIN_DSP = 0;
  localparam int DOMAIN_BF = 1;
  localparam int DOMAIN_APB = 2;

  task automatic soft_reset(input int domain);
    reset_time = $realtime;
    reset_seen = 1'b1;
    case (domain)
      DOMAIN_DSP: soft_reset_dsp = 1'b1;
      DOMAIN_BF: soft_reset_bf = 1'b1;
      default: soft_reset_apb = 1'b1;
    endcase
    #(SOFT_RESET_NS);
    soft_reset_dsp = 1'b0;
    soft_reset_bf = 1'b0;
    soft_reset_apb = 1'b0;
  endtask

  // Reset case: emission k complete, gate 0 of emission k + 1 written, then a clk_bf reset
  // while that entry's write pointer is in the synchronizer
  int fifo_trials = 0;

  task automatic fifo_trial(input realtime offset, input logic restart_late, input logic [POINTER_WIDTH-1:0] pointer_late);
    case_name = $sformatf("gate FIFO, reset %0.1f ns after the write, restart late %0d, pointer late %b",
                          offset, restart_late, pointer_late);
    u_gate_fifo.u_restart_sync.late = restart_late;
    u_gate_fifo.u_write_pointer_sync.late = pointer_late;
    reset_seen = 1'b0;

    play_emission();
    idle(8);
    fork
      play_gate(1'b1);
      begin
        @(first_written);
        #(offset);
        soft_reset(DOMAIN_BF);
      end
    join
    idle(4);
    wait (!restart_request);
    idle(8);
    fifo_trials++;
  endtask

  // A source reset while the destination still captures a transfer
  int handshake_trials = 0;

  task automatic settings_trial(input realtime offset, input logic request_late, input logic flag_late);
    case_name = $sformatf("settings copy, clk_apb reset %0.1f ns after the start, request late %0d, flag late %0d",
                          offset, request_late, flag_late);
    u_settings.u_request_sync.late = request_late;
    u_clock_reset.u_dsp_apb_flag.late = flag_late;
    reset_seen = 1'b0;

    @(posedge apb_clk);
    #1;
    settings_source = settings_source + 16'h0001;
    settings_update = 1'b1;
    @(posedge apb_clk);
    #1;
    settings_update = 1'b0;
    wait (u_settings.request);
    #(offset);
    soft_reset(DOMAIN_APB);
    settings_source = settings_source + 16'h0001;
    #1000;
    handshake_trials++;
  endtask

  task automatic status_trial(input realtime offset, input logic request_late, input logic flag_late);
    case_name = $sformatf("status copy, clk_dsp reset %0.1f ns after the start, request late %0d, flag late %0d",
                          offset, request_late, flag_late);
    u_status.u_request_sync.late = request_late;
    u_clock_reset.u_apb_dsp_flag.late = flag_late;
    reset_seen = 1'b0;

    @(posedge dsp_clk);
    #1;
    status_source = status_source + 16'h0001;
    status_update = 1'b1;
    @(posedge dsp_clk);
    #1;
    status_update = 1'b0;
    wait (u_status.request);
    #(offset);
    soft_reset(DOMAIN_DSP);
    status_source = status_source + 16'h0001;
    #1000;
    handshake_trials++;
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  initial begin
    logic [POINTER_WIDTH-1:0] pointer_late [3];

    $display("crossing: reset");
    repeat (5) @(posedge clk_apb);
    rst_n = 1'b1;
    wait (!restart_request);
    idle(20);

    // Sweep the clk_bf reset over seven clk_dsp cycles after the write, in steps of 1 ns
    pointer_late[0] = '0;
    pointer_late[1] = '1;
    pointer_late[2] = POINTER_WIDTH'({(POINTER_WIDTH + 1) / 2{2'b01}});
    for (int restart_late = 0; restart_late < 2; restart_late++) begin
      for (int pattern = 0; pattern < 3; pattern++) begin
        $display("crossing: gate FIFO, restart late %0d, pointer late %b", restart_late, pointer_late[pattern]);
        for (int step = 0; step < 60; step++) begin
          fifo_trial(0.5 + step, 1'(restart_late), pointer_late[pattern]);
        end
        $display("crossing: %0d trials, %0d reads, %0d after a reset, %0d errors", fifo_trials, reads_checked,
                 reads_after_reset, errors);
      end
    end
    u_gate_fifo.u_restart_sync.late = 1'b0;
    u_gate_fifo.u_write_pointer_sync.late = '0;

    // Sweep a source reset over the transfer in steps of 2 ns
    for (int request_late = 0; request_late < 2; request_late++) begin
      for (int flag_late = 0; flag_late < 2; flag_late++) begin
        $display("crossing: held copies, request late %0d, flag late %0d", request_late, flag_late);
        for (int step = 0; step < 80; step++) begin
          settings_trial(1.0 + 2.0 * step, 1'(request_late), 1'(flag_late));
        end
        for (int step = 0; step < 80; step++) begin
          status_trial(1.0 + 2.0 * step, 1'(request_late), 1'(flag_late));
        end
        $display("crossing: %0d trials, %0d errors", handshake_trials, errors);
      end
    end

    if (reads_after_reset == 0) begin
      $display("FAIL: no FIFO read fell after a clk_bf reset, so the sweep missed the case");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS: crossing, %0d FIFO trials, %0d held-copy trials", fifo_trials, handshake_trials);
    end else begin
      $display("UNIT FAIL: crossing, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
