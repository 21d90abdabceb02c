// Output queue

module vdp_output_queue
  import vdp_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   lane_record_ready,
  output logic [3:0]   lane_record_read,
  input  logic [3:0]   lane_beat_valid,
  input  logic [3:0]   lane_beat_first,
  input  logic [3:0]   lane_beat_last,
  input  logic [255:0] lane_beat_data,

  output logic         spectrum_valid,
  output logic         spectrum_first,
  output logic         spectrum_last,
  output logic [63:0]  spectrum_data,
  input  logic         spectrum_ready,

  input  logic         pm_stop_req,
  output logic         pm_stop_ack,
  input  logic         input_idle,
  output logic         freeze,
  output logic         record_sent
);

  localparam int FIFO_DEPTH = 8;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam int COUNT_BITS = $clog2(RECORD_BEATS + 1);
  localparam int WORD_BITS = 66;

  // Synchronize the stop request
  logic stop;
  logic hold;

  vdp_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_stop_sync (
    .clk   (clk_dsp),
    .rst_n (rst_n),
    .d     (pm_stop_req),
    .q     (stop)
  );

  // The lane side moves only on the edges that the processing clock gate passes, which are those
  // that follow a cycle with freeze low. Every register facing the lanes is enabled by run so that
  // both sides count the same edges.
  logic run;

  assign run = !freeze;

  // Running edges since the last freeze, up to three
  // The gate FIFO's write pointer synchronizer stops with the processing branch, so for three
  // edges after a restart its empty flag still shows the FIFO as it was before the stop.
  logic [1:0] settle;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd3;
    end else if (freeze) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // Show no new beat while a request is pending and the processing branch's input is idle (the
  // gate FIFO reads empty and the dealer holds no entry), so that the freeze can follow in the
  // cycle in which the shown beat transfers. Otherwise the port keeps running, and a stop of the
  // longest length, from an idle input, cannot overflow the FIFO.
  assign hold = stop && (freeze || (input_idle && settle == 2'd3));

  // Round-robin choice of the next lane
  logic                    busy;
  logic [1:0]              grant;
  logic [COUNT_BITS-1:0]   reads_left;
  logic [POINTER_BITS-1:0] reserved;
  logic                    issue;
  logic                    last_issue;
  logic                    choose;
  logic [1:0]              next_lane;
  logic                    pop;

  assign issue = run && busy && reserved < POINTER_BITS'(FIFO_DEPTH);
  assign last_issue = issue && reads_left == COUNT_BITS'(1);
  assign choose = run && (!busy || last_issue) && lane_record_ready != 4'b0000;

  always_comb begin
    next_lane = grant;
    for (int step = 3; step >= 0; step--) begin
      if (lane_record_ready[2'(grant + 2'(step) + 2'd1)]) begin
        next_lane = 2'(grant + 2'(step) + 2'd1);
      end
    end
  end

  // Issue one read per beat while the FIFO has a free place
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      grant <= 2'd3;
      reads_left <= '0;
      lane_record_read <= 4'b0000;
    end else if (run) begin
      lane_record_read <= issue ? 4'b0001 << grant : 4'b0000;
      if (issue) begin
        reads_left <= reads_left - COUNT_BITS'(1);
      end
      if (choose) begin
        busy <= 1'b1;
        grant <= next_lane;
        reads_left <= COUNT_BITS'(RECORD_BEATS);
      end else if (last_issue) begin
        busy <= 1'b0;
      end
    end
  end

  // Count places taken by beats in flight and in the FIFO
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + POINTER_BITS'(issue) - POINTER_BITS'(pop);
    end
  end

  // Capture the beat of the lane being read
  logic                 capture_valid;
  logic [WORD_BITS-1:0] capture_word;
  logic [WORD_BITS-1:0] lane_word;

  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_beat_valid[lane]) begin
        lane_word = lane_word | {lane_beat_first[lane], lane_beat_last[lane], lane_beat_data[64 * lane +: 64]};
      end
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (run) begin
      capture_valid <= lane_beat_valid != 4'b0000;
    end
  end

  // Clock the captured word only with a beat from a lane
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = run && lane_beat_valid != 4'b0000;

  vdp_clock_gate u_capture_gate (
    .clk       (clk_dsp),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= lane_word;
  end

  capture_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) run && lane_beat_valid != 4'b0000 |-> capture_enable)
    else $error("vdp_output_queue: a lane beat found the capture clock gate closed");

  // FIFO pointers
  logic                    fifo_write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    fifo_valid;

  assign fifo_write = run && capture_valid;
  assign fifo_valid = write_pointer != read_pointer;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // FIFO entries, written through clock gates
  logic [WORD_BITS-1:0] fifo_word [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                 enable;
    logic                 gated_clock;
    logic [WORD_BITS-1:0] word;

    assign enable = fifo_write && write_pointer[POINTER_BITS-2:0] == entry[POINTER_BITS-2:0];

    vdp_clock_gate u_clock_gate (
      .clk       (clk_dsp),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= capture_word;
    end

    assign fifo_word[entry] = word;
  end

  logic [WORD_BITS-1:0] head_word;

  assign head_word = fifo_word[read_pointer[POINTER_BITS-2:0]];

  // Output stage and its skid entry
  // spectrum_ready arrives late in the cycle, so it drives only the output register enables and
  // the skid flag and the freeze decision. The FIFO sees only registered state (skid_valid, stop,
  // freeze, settle) and the input's idle flag.
  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_word;
  logic [WORD_BITS-1:0] output_word;
  logic                 output_next;
  logic                 output_load;

  assign pop = fifo_valid && !skid_valid && !hold;
  assign output_word = skid_valid ? skid_word : head_word;
  assign output_next = !hold && (skid_valid || pop);
  assign output_load = spectrum_ready || !spectrum_valid;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_valid <= 1'b0;
      spectrum_first <= 1'b0;
      spectrum_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        spectrum_valid <= output_next;
        spectrum_first <= output_next && output_word[WORD_BITS-1];
        spectrum_last <= output_next && output_word[WORD_BITS-2];
      end
      if (skid_valid) begin
        skid_valid <= !(output_load && !hold);
      end else begin
        skid_valid <= pop && !output_load;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!skid_valid) begin
      skid_word <= head_word;
    end
    if (output_load) begin
      spectrum_data <= output_word[63:0];
    end
  end

  // Stop handshake
  // Freeze in the cycle in which the port shows nothing or its beat transfers while the input is
  // idle. The freeze then holds until the request falls.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
      pm_stop_ack <= 1'b0;
      record_sent <= 1'b0;
    end else begin
      freeze <= stop && (freeze || (input_idle && settle == 2'd3 && output_load));
      pm_stop_ack <= stop && freeze;
      record_sent <= pop && head_word[WORD_BITS-2];
    end
  end

endmodule
