// Gate dealer

module vdp_dealer
  import vdp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  fifo_valid,
  input  logic [ENTRY_WIDTH-1:0]                fifo_entry,
  output logic                                  fifo_read,
  input  logic                                  restart_seen,
  input  logic                                  bf_in_reset,
  output logic                                  restart_acknowledge,
  output logic                                  idle,

  output logic [PARTITIONS-1:0]                 stage_load,
  output logic [PARTITIONS-1:0][FILL_WIDTH-1:0] stage_fill,
  output logic [63:0]                           stage_data,
  output logic                                  stage_flush,
  input  logic [PARTITIONS-1:0]                 stage_accepted,
  input  logic [PARTITIONS-1:0]                 stage_flush_done
);

  localparam int GATE_WIDTH = $clog2(GATES);
  localparam int SPAN_WIDTH = GATE_WIDTH + 1;
  localparam logic [FILL_WIDTH-1:0] FILL_MAX = '1;

  logic                  head_valid;
  logic                  head_first;
  logic [GATE_WIDTH-1:0] head_gate;
  logic [63:0]           head_data;
  logic [LOST_WIDTH-1:0] lost_left;

  logic                                  plan_valid;
  logic                                  plan_deliver;
  logic                                  plan_discard;
  logic                                  plan_whole;
  logic [1:0]                            plan_partition;
  logic [GATE_WIDTH-1:0]                 plan_next_gate;
  logic [PARTITIONS-1:0][FILL_WIDTH-1:0] plan_fill;

  logic [GATE_WIDTH-1:0]                 next_gate;
  logic                                  started;
  logic                                  flushing;
  logic [PARTITIONS-1:0][FILL_WIDTH-1:0] fill_left;
  logic [PARTITIONS-1:0][1:0]            data_left;

  logic                                  close_emission;
  logic                                  deliver;
  logic                                  discard;
  logic [SPAN_WIDTH-1:0]                 fill_end;
  logic [SPAN_WIDTH-1:0]                 span;
  logic [PARTITIONS-1:0][1:0]            offset;
  logic [PARTITIONS-1:0][SPAN_WIDTH-1:0] beyond;
  logic [PARTITIONS-1:0][FILL_WIDTH-1:0] fill;
  logic [PARTITIONS-1:0]                 fill_taken;
  logic [PARTITIONS-1:0]                 data_taken;
  logic [PARTITIONS-1:0]                 fill_fits;
  logic                                  data_fits;
  logic                                  step;
  logic                                  delivered;
  logic                                  head_free;

  // Plan the head entry one cycle after it is loaded. A first entry closes
  // the emission in progress and then each emission lost before it, one
  // step each, before it is delivered.
  always_comb begin
    close_emission = head_first & started & ((next_gate != '0) | (lost_left != '0));
    deliver = 1'b0;
    discard = 1'b0;
    fill_end = {1'b0, next_gate};
    if (close_emission) begin
      fill_end = SPAN_WIDTH'(GATES);
    end else if (head_first | (started & (head_gate >= next_gate))) begin
      fill_end = {1'b0, head_gate};
      deliver = 1'b1;
    end else begin
      discard = 1'b1;
    end
    span = fill_end - {1'b0, next_gate};
  end

  // Share the gap out by partition: gate g goes to partition g mod 4
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      offset[partition] = 2'(partition) - next_gate[1:0];
      beyond[partition] = span - SPAN_WIDTH'(offset[partition]) + SPAN_WIDTH'(3);
      fill[partition] = (span > SPAN_WIDTH'(offset[partition])) ? FILL_WIDTH'(beyond[partition] >> 2) : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_deliver <= 1'b0;
      plan_discard <= 1'b0;
      plan_whole <= 1'b0;
      plan_partition <= '0;
      plan_next_gate <= '0;
      plan_fill <= '0;
    end else if (flushing | head_free | step) begin
      plan_valid <= 1'b0;
    end else if (head_valid & ~plan_valid) begin
      plan_valid <= 1'b1;
      plan_deliver <= deliver;
      plan_discard <= discard;
      plan_whole <= close_emission & (next_gate == '0);
      plan_partition <= head_gate[1:0];
      plan_next_gate <= close_emission ? '0 : head_gate + 1'b1;
      plan_fill <= fill;
    end
  end

  // Issue a planned step in one cycle. A stage takes empty entries only while
  // it holds no data entry, so its empty entries always go out first, and two
  // data entries at most.
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      fill_fits[partition] = (plan_fill[partition] == '0)
                             | ((data_left[partition] == 2'd0)
                                & ({1'b0, fill_left[partition]} + {1'b0, plan_fill[partition]} <= {1'b0, FILL_MAX}));
    end
    data_fits = ~plan_deliver | (data_left[plan_partition] != 2'd2);
    step = plan_valid & ~plan_discard & ~flushing & (&fill_fits) & data_fits;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      stage_fill[partition] = step ? plan_fill[partition] : '0;
      stage_load[partition] = step & plan_deliver & (plan_partition == 2'(partition));
    end
  end

  assign delivered = step & plan_deliver;
  assign stage_data = head_data;
  assign stage_flush = flushing;

  // Load the next head only in the cycle after a delivery, so the issue
  // logic does not reach the load enable of the whole entry
  assign head_free = ~head_valid | (plan_valid & plan_discard);
  assign fifo_read = fifo_valid & head_free & ~flushing;

  // Holding no entry and no flush, so the next FIFO read can come on the next running edge
  assign idle = ~head_valid & ~flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (flushing | delivered) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= fifo_valid;
    end
  end

  // Clock the head entry only on a FIFO read
  logic head_enable;
  logic head_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign head_enable = fifo_read || !rst_n;

  vdp_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_first <= 1'b0;
      head_gate <= '0;
      head_data <= '0;
    end else begin
      head_first <= fifo_entry[ENTRY_WIDTH-1];
      head_gate <= fifo_entry[ENTRY_WIDTH-2 -: GATE_WIDTH];
      head_data <= fifo_entry[63:0];
    end
  end

  head_gated: assert property (@(posedge clk) disable iff (!rst_n) fifo_read |-> head_enable)
    else $error("vdp_dealer: a FIFO read found the head clock gate closed");

  // lost emissions still to fill ahead of the head entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_left <= '0;
    end else if (fifo_read) begin
      lost_left <= fifo_entry[ENTRY_WIDTH-1] ? fifo_entry[64 +: LOST_WIDTH] : '0;
    end else if (step & plan_whole) begin
      lost_left <= lost_left - 1'b1;
    end
  end

  // Follow each stage: empty entries and data entries not yet accepted. The
  // stage sends its empty entries first, so an acceptance takes one of those
  // while any are left.
  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      fill_taken[partition] = stage_accepted[partition] & (fill_left[partition] != '0);
      data_taken[partition] = stage_accepted[partition] & (fill_left[partition] == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_left <= '0;
      data_left <= '0;
    end else if (flushing) begin
      fill_left <= '0;
      data_left <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        fill_left[partition] <= fill_left[partition] - FILL_WIDTH'(fill_taken[partition]) + stage_fill[partition];
        data_left[partition] <= data_left[partition] - 2'(data_taken[partition]) + 2'(stage_load[partition]);
      end
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_followed
    taken_held: assert property (@(posedge clk) disable iff (!rst_n)
                                 !flushing && stage_accepted[partition]
                                 |-> fill_left[partition] != '0 || data_left[partition] != 2'd0)
      else $error("vdp_dealer: partition %0d accepted an entry that its stage did not hold", partition);
  end

  // gate position and the restart flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_gate <= '0;
      started <= 1'b0;
      flushing <= 1'b0;
      restart_acknowledge <= 1'b0;
    end else if (flushing) begin
      if (&stage_flush_done) begin
        next_gate <= '0;
        started <= 1'b0;
        flushing <= 1'b0;
        restart_acknowledge <= 1'b1;
      end
    end else begin
      if (step) begin
        next_gate <= plan_next_gate;
      end
      if (delivered & head_first) begin
        started <= 1'b1;
      end
      if (restart_seen & ~restart_acknowledge) begin
        flushing <= 1'b1;
      end
      // Drop the acknowledge during a clk_bf reset, so that a request that
      // returns before this side saw it fall is not taken as answered
      if (~restart_seen | bf_in_reset) begin
        restart_acknowledge <= 1'b0;
      end
    end
  end

endmodule
