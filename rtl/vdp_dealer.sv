// Gate dealer

module vdp_dealer
  import vdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fifo_valid,
  input  logic [ENTRY_WIDTH-1:0] fifo_entry,
  output logic                   fifo_read,
  input  logic                   restart_seen,
  input  logic                   bf_in_reset,
  output logic                   restart_acknowledge,
  output logic                   idle,

  output logic [PARTITIONS-1:0]  stage_load,
  output logic [PARTITIONS-1:0]  stage_empty,
  output logic [63:0]            stage_data,
  output logic                   stage_flush,
  input  logic [PARTITIONS-1:0]  stage_accepted,
  input  logic [PARTITIONS-1:0]  stage_flush_done
);

  localparam int GATE_WIDTH = $clog2(GATES);
  localparam int GAP_WIDTH = GATE_WIDTH + 1;
  localparam int SLOTS = PARTITIONS;

  logic                  head_valid;
  logic                  head_first;
  logic [GATE_WIDTH-1:0] head_gate;
  logic [63:0]           head_data;

  logic                  plan_valid;
  logic                  plan_deliver;
  logic                  plan_discard;
  logic [GAP_WIDTH-1:0]  plan_gap;

  logic [GATE_WIDTH-1:0] next_gate;
  logic                  started;
  logic [PARTITIONS-1:0] busy;
  logic                  flushing;

  logic                  deliver;
  logic                  discard;
  logic [GAP_WIDTH-1:0]  gap;
  logic [2:0]            near_gap;
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      slot_fill;
  logic [SLOTS-1:0]      slot_deliver;
  logic [SLOTS-1:0]      slot_issue;
  logic                  chain;
  logic [2:0]            fills;
  logic                  delivered;
  logic                  plan_done;
  logic                  head_free;

  // Plan the head entry one cycle after it is loaded: the gates to fill before
  // it, or the rest of the old emission when a new one starts early
  always_comb begin
    gap = '0;
    deliver = 1'b0;
    discard = 1'b0;
    if (head_first & (next_gate != '0)) begin
      gap = GAP_WIDTH'(GATES) - {1'b0, next_gate};
    end else if (head_first | (started & (head_gate >= next_gate))) begin
      gap = {1'b0, head_gate} - {1'b0, next_gate};
      deliver = 1'b1;
    end else begin
      discard = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_deliver <= 1'b0;
      plan_discard <= 1'b0;
      plan_gap <= '0;
    end else if (flushing | head_free | delivered | plan_done) begin
      plan_valid <= 1'b0;
    end else if (head_valid & ~plan_valid) begin
      plan_valid <= 1'b1;
      plan_deliver <= deliver;
      plan_discard <= discard;
      plan_gap <= gap;
    end else if (plan_valid) begin
      plan_gap <= plan_gap - GAP_WIDTH'(fills);
    end
  end

  // Issue up to one gate per partition per cycle, in gate order. Consecutive
  // gates go to different partitions, so the slots never share a stage.
  assign near_gap = (plan_gap > GAP_WIDTH'(SLOTS)) ? 3'(SLOTS) : plan_gap[2:0];

  always_comb begin
    chain = plan_valid & ~plan_discard;
    fills = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = busy[2'(next_gate[1:0] + 2'(slot))];
      slot_fill[slot] = 3'(slot) < near_gap;
      slot_deliver[slot] = plan_deliver & (3'(slot) == near_gap);
      slot_issue[slot] = chain & (slot_fill[slot] | slot_deliver[slot]) & ~slot_busy[slot];
      fills = fills + 3'(slot_issue[slot] & slot_fill[slot]);
      chain = slot_issue[slot] & slot_fill[slot];
    end
  end

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      stage_load[partition] = slot_issue[2'(2'(partition) - next_gate[1:0])];
      stage_empty[partition] = slot_fill[2'(2'(partition) - next_gate[1:0])];
    end
  end

  assign delivered = |(slot_issue & slot_deliver);
  assign plan_done = plan_valid & ~plan_deliver & ~plan_discard & (plan_gap == GAP_WIDTH'(fills));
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

  // gate position, stage occupancy and the restart flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_gate <= '0;
      started <= 1'b0;
      busy <= '0;
      flushing <= 1'b0;
      restart_acknowledge <= 1'b0;
    end else if (flushing) begin
      if (&stage_flush_done) begin
        next_gate <= '0;
        started <= 1'b0;
        busy <= '0;
        flushing <= 1'b0;
        restart_acknowledge <= 1'b1;
      end
    end else begin
      next_gate <= next_gate + GATE_WIDTH'(fills) + GATE_WIDTH'(delivered);
      if (delivered & head_first) begin
        started <= 1'b1;
      end
      busy <= (busy | stage_load) & ~stage_accepted;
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
