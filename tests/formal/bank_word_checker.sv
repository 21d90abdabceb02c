// Corner-turn word checker

// The checker follows one word of the banks, chosen freely by the proof, and marks it stale when
// the macro writes it from an empty entry, which only the mutant does. A stale word must never be
// read. The other checks are invariants of the write and read positions that make the proof
// inductive, and each is proved with it.
module vdp_bank_word_checker (
  input logic        clk_dsp,
  input logic        rst_n,

  input logic [12:0] write_count,
  input logic [1:0]  queue_count,
  input logic        queue_read_pointer,
  input logic        queue_write_pointer,
  input logic [10:0] entry0_position,
  input logic [10:0] entry1_position,
  input logic        sample_ready,
  input logic        head_write,
  input logic        head_empty,
  input logic [5:0]  head_slot,
  input logic [4:0]  head_gate,

  input logic [12:0] commit_count,
  input logic [12:0] start_count,
  input logic [12:0] done_count,
  input logic [12:0] active_count,
  input logic        active,
  input logic [4:0]  current_gate,
  input logic [5:0]  current_slot,
  input logic [6:0]  current_history,
  input logic [6:0]  history [32],

  input logic        read_enable,
  input logic [1:0]  read_bank,
  input logic [8:0]  read_address
);

  // Leave the watched word undriven, the proof script makes it a free constant
  logic [1:0] watched_bank;
  logic [8:0] watched_address;
  logic [5:0] watched_slot;
  logic [4:0] watched_gate;

  assign watched_slot = {watched_address[8:5], watched_bank};
  assign watched_gate = watched_address[4:0];

  logic read_request;
  logic write_request;

  assign read_request = read_enable && read_bank == watched_bank;
  assign write_request = head_write && head_slot[1:0] == watched_bank;

  // Copy the bank's request registers
  logic       write_q;
  logic       read_q;
  logic [8:0] address_q;
  logic       empty_q;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
    end else begin
      write_q <= write_request && !read_request;
      read_q <= read_request;
      address_q <= read_request ? read_address : {head_slot[5:2], head_gate};
    end
  end

  always_ff @(posedge clk_dsp) begin
    empty_q <= head_empty;
  end

  // Follow the macro's writes of the watched word, which a reset does not clear
  logic stale = 1'b0;

  always_ff @(posedge clk_dsp) begin
    if (write_q && address_q == watched_address) begin
      stale <= empty_q;
    end
  end

  // Find the slot of the watched gate's last commit
  logic [5:0] last_slot;
  logic [5:0] stale_distance;
  logic [6:0] watched_history;
  logic       valid_write_pending;
  logic       empty_write_pending;

  assign last_slot = commit_count[4:0] > watched_gate ? commit_count[10:5] : commit_count[10:5] - 6'd1;
  assign stale_distance = last_slot - watched_slot;
  assign watched_history = history[watched_gate];
  assign valid_write_pending = write_q && address_q == watched_address && !empty_q;
  assign empty_write_pending = write_q && address_q == watched_address && empty_q;

  // Place the read request of the watched gate in its window
  logic [5:0] read_slot;
  logic [5:0] read_distance;

  assign read_slot = {read_address[8:5], read_bank};
  assign read_distance = last_slot - read_slot;

  // Order the positions
  logic [12:0] write_ahead;
  logic [12:0] commit_ahead;
  logic [12:0] start_ahead;
  logic [10:0] head_position;
  logic [10:0] next_position;

  assign write_ahead = write_count - done_count;
  assign commit_ahead = commit_count - done_count;
  assign start_ahead = start_count - done_count;
  assign head_position = queue_read_pointer ? entry1_position : entry0_position;
  assign next_position = queue_read_pointer ? entry0_position : entry1_position;

  // Flag every check that fails, the proof asserts that none does
  logic [11:0] failures;

  assign failures[0] = read_q && address_q == watched_address && stale;
  assign failures[1] = queue_count > 2'd2 || write_count - commit_count != 13'(queue_count);
  assign failures[2] = queue_write_pointer != (queue_read_pointer ^ queue_count[0]);
  assign failures[3] = queue_count != 2'd0 && head_position != commit_count[10:0];
  assign failures[4] = queue_count == 2'd2 && next_position != 11'(commit_count + 13'd1);
  assign failures[5] = write_ahead > 13'd32 || commit_ahead > write_ahead || start_ahead > commit_ahead;
  assign failures[6] = sample_ready && (write_ahead > 13'd31 || queue_count > 2'd1);
  assign failures[7] = active && (done_count != active_count || start_ahead == 13'd0);
  assign failures[8] = active && (current_gate != active_count[4:0] || current_slot != active_count[10:5]
                                  || current_history != history[current_gate]);
  assign failures[9] = watched_history > 7'd64 || (empty_write_pending && watched_history != 7'd0);
  assign failures[10] = stale && !valid_write_pending && watched_history > 7'(stale_distance);
  assign failures[11] = read_enable && read_address[4:0] == watched_gate && 7'(read_distance) >= watched_history;

endmodule

bind vdp_partition vdp_bank_word_checker u_word_checker (
  .clk_dsp             (clk_dsp),
  .rst_n               (rst_n),
  .write_count         (u_corner_turn.write_count),
  .queue_count         (u_corner_turn.queue_count),
  .queue_read_pointer  (u_corner_turn.queue_read_pointer),
  .queue_write_pointer (u_corner_turn.queue_write_pointer),
  .entry0_position     ({u_corner_turn.queue[0].slot, u_corner_turn.queue[0].gate}),
  .entry1_position     ({u_corner_turn.queue[1].slot, u_corner_turn.queue[1].gate}),
  .sample_ready        (sample_ready),
  .head_write          (u_corner_turn.head_write),
  .head_empty          (u_corner_turn.head.empty),
  .head_slot           (u_corner_turn.head.slot),
  .head_gate           (u_corner_turn.head.gate),
  .commit_count        (u_read_sequencer.commit_count),
  .start_count         (u_read_sequencer.start_count),
  .done_count          (done_count),
  .active_count        (u_read_sequencer.active_count),
  .active              (u_read_sequencer.active),
  .current_gate        (u_read_sequencer.current_gate),
  .current_slot        (u_read_sequencer.current_slot),
  .current_history     (u_read_sequencer.current_history),
  .history             (u_read_sequencer.history),
  .read_enable         (read_enable),
  .read_bank           (read_bank),
  .read_address        (read_address)
);
