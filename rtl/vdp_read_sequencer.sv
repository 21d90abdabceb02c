// Corner-turn read sequencer

module vdp_read_sequencer
  import vdp_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                commit_valid,
  input  logic [4:0]          commit_gate,
  input  logic                commit_empty,
  input  logic                sample_flush,
  output logic [12:0]         done_count,
  output logic                flush_apply,
  output logic                flush_done,

  input  logic [1:0]          config_window,
  input  logic [5:0]          config_scale,
  input  logic [8:0]          config_log_offset,
  input  logic [15:0]         config_kz,
  input  logic [15:0]         config_kx,

  output logic                read_enable,
  output logic [1:0]          read_bank,
  output logic [8:0]          read_address,
  output logic                read_first,
  output logic                read_pass,
  output logic [FFT_BITS-1:0] read_index,
  output logic [1:0]          read_window,

  output logic                gate_start,
  output logic [4:0]          gate_number,
  output logic [7:0]          gate_emission,
  output logic [6:0]          gate_history,
  output logic [14:0]         gate_config,
  output logic [15:0]         gate_kz,
  output logic [15:0]         gate_kx
);

  localparam int STEP_BITS = FFT_BITS + 1;
  localparam int LAST_STEP = 2 * FFT_POINTS - 1;
  localparam int HISTORY_FULL = EMISSION_SLOTS;

  // The transform holds a gate for less than this many cycles after its last read
  localparam int DRAIN_CYCLES = 2 * FFT_POINTS + 16;
  localparam int IDLE_BITS = $clog2(DRAIN_CYCLES + 1);

  logic [12:0]          start_count;
  logic [12:0]          active_count;
  logic [12:0]          commit_count;
  logic [6:0]           history [LOCAL_GATES];
  logic                 active;
  logic [STEP_BITS-1:0] step;
  logic [4:0]           current_gate;
  logic [5:0]           current_slot;
  logic [6:0]           current_history;
  logic [1:0]           current_window;
  logic [15:0]          current_kz;
  logic [15:0]          current_kx;
  logic [FFT_BITS-1:0]  frame;
  logic [IDLE_BITS-1:0] idle_cycles;
  logic                 flush_request;

  logic                 gate_end;
  logic                 pending;
  logic [4:0]           head_gate;
  logic [6:0]           head_history;
  logic                 drained;
  logic [FFT_BITS-1:0]  frame_next;
  logic                 start;
  logic                 skip;

  // Hold writes back from the gate being read, empty entries behind it are passed over at once
  assign done_count = active ? active_count : start_count;

  // Decide the next gate, which starts only at a frame boundary or once the transform is empty
  always_comb begin
    gate_end = active && (step == STEP_BITS'(LAST_STEP));
    pending = commit_count != start_count;
    head_gate = start_count[4:0];
    head_history = history[head_gate];
    drained = idle_cycles == IDLE_BITS'(DRAIN_CYCLES);
    frame_next = (!active && drained) ? '0 : frame + 1'b1;
    start = (!active || gate_end) && pending && (head_history != 7'd0) && (frame_next == '0)
            && !flush_request && !flush_done;
    skip = pending && (head_history == 7'd0) && !flush_request && !flush_done;
    flush_apply = flush_request && !flush_done && !active;
  end

  // Step through the gate and keep the entry counts
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      commit_count <= '0;
      active <= 1'b0;
      step <= '0;
      frame <= '0;
      idle_cycles <= '0;
      flush_request <= 1'b0;
      flush_done <= 1'b0;
      gate_start <= 1'b0;
    end else begin
      flush_request <= sample_flush;
      flush_done <= flush_request && (flush_done || flush_apply);
      frame <= frame_next;
      gate_start <= start;

      if (active) begin
        idle_cycles <= '0;
      end else if (!drained) begin
        idle_cycles <= idle_cycles + 1'b1;
      end

      if (flush_apply) begin
        start_count <= '0;
        commit_count <= '0;
      end else begin
        if (start || skip) begin
          start_count <= start_count + 1'b1;
        end
        if (commit_valid) begin
          commit_count <= commit_count + 1'b1;
        end
      end

      if (start) begin
        active <= 1'b1;
        step <= '0;
      end else if (gate_end) begin
        active <= 1'b0;
      end else if (active) begin
        step <= step + 1'b1;
      end
    end
  end

  // Take the gate's number, slot, history and settings at its start
  logic start_enable;
  logic start_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign start_enable = start || !rst_n;

  vdp_clock_gate u_start_gate (
    .clk       (clk_dsp),
    .enable    (start_enable),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
      current_gate <= '0;
      current_slot <= '0;
      current_history <= '0;
      current_window <= '0;
      gate_number <= '0;
      gate_emission <= '0;
      gate_history <= '0;
      gate_config <= {9'd32, 6'b101010};
      current_kz <= 16'd256;
      current_kx <= 16'd256;
    end else begin
      active_count <= start_count;
      current_gate <= head_gate;
      current_slot <= start_count[10:5];
      current_history <= head_history;
      current_window <= config_window;
      gate_number <= head_gate;
      gate_emission <= start_count[12:5];
      gate_history <= head_history;
      gate_config <= {config_log_offset, config_scale};
      current_kz <= config_kz;
      current_kx <= config_kx;
    end
  end

  start_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) start |-> start_enable)
    else $error("vdp_read_sequencer: a gate start found its clock gate closed");

  // Hand Kz and Kx of the gate to its lane, which takes them with the gate's first code
  assign gate_kz = current_kz;
  assign gate_kx = current_kx;

  // Count valid emissions per gate, an empty entry clears the history
  logic history_enable;
  logic history_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign history_enable = flush_apply || commit_valid || !rst_n;

  vdp_clock_gate u_history_gate (
    .clk       (clk_dsp),
    .enable    (history_enable),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int gate = 0; gate < LOCAL_GATES; gate++) begin
        history[gate] <= '0;
      end
    end else if (flush_apply) begin
      for (int gate = 0; gate < LOCAL_GATES; gate++) begin
        history[gate] <= '0;
      end
    end else if (commit_valid) begin
      if (commit_empty) begin
        history[commit_gate] <= '0;
      end else if (history[commit_gate] != 7'(HISTORY_FULL)) begin
        history[commit_gate] <= history[commit_gate] + 1'b1;
      end
    end
  end

  history_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) flush_apply || commit_valid |-> history_enable)
    else $error("vdp_read_sequencer: a history count changed while its clock gate was closed");

  // Form the read of the next cycle, oldest emission of the window first
  logic                 next_active;
  logic [STEP_BITS-1:0] next_step;
  logic [4:0]           next_gate;
  logic [5:0]           next_newest;
  logic [6:0]           next_history;
  logic [FFT_BITS-1:0]  next_index;
  logic [5:0]           next_slot;
  logic                 next_in_history;

  always_comb begin
    next_active = start || (active && !gate_end);
    next_step = start ? '0 : step + 1'b1;
    next_gate = start ? head_gate : current_gate;
    next_newest = start ? start_count[10:5] : current_slot;
    next_history = start ? head_history : current_history;
    next_index = next_step[FFT_BITS-1:0];
    next_slot = next_newest + 6'(next_index) - 6'(FFT_POINTS - 1);
    next_in_history = ({1'b0, next_history} + 8'(next_index)) >= 8'(FFT_POINTS);
  end

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_bank <= '0;
      read_address <= '0;
      read_first <= 1'b0;
      read_pass <= 1'b0;
      read_index <= '0;
      read_window <= '0;
    end else begin
      read_enable <= next_active && next_in_history;
      read_bank <= next_slot[1:0];
      read_address <= {next_slot[5:2], next_gate};
      read_first <= start;
      read_pass <= next_step[FFT_BITS];
      read_index <= next_index;
      read_window <= start ? config_window : current_window;
    end
  end

endmodule
