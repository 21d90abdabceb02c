// Corner-turn buffer

module vdp_corner_turn
  import vdp_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                sample_valid,
  output logic                sample_ready,
  input  logic [63:0]         sample_data,
  input  logic                sample_empty,
  input  logic                sample_flush,

  input  logic [12:0]         done_count,
  input  logic                flush_apply,
  input  logic                flush_done,
  output logic                commit_valid,
  output logic [4:0]          commit_gate,
  output logic                commit_empty,

  input  logic                read_enable,
  input  logic [1:0]          read_bank,
  input  logic [8:0]          read_address,
  input  logic                read_first,
  input  logic                read_pass,
  input  logic [FFT_BITS-1:0] read_index,
  input  logic [1:0]          read_window,

  output logic [FFT_BITS-1:0] weight_index,
  output logic [1:0]          weight_window,

  output logic                entry_first,
  output logic                entry_pass,
  output logic [63:0]         entry_data
);

  typedef struct packed {
    logic                empty;
    logic [5:0]          slot;
    logic [4:0]          gate;
    logic [63:0]         data;
  } queue_entry_t;

  typedef struct packed {
    logic                enable;
    logic [1:0]          bank;
    logic                first;
    logic                pass;
    logic [FFT_BITS-1:0] index;
    logic [1:0]          window;
  } read_tag_t;

  typedef struct packed {
    logic                enable;
    logic [1:0]          bank;
    logic                first;
    logic                pass;
  } bank_tag_t;

  logic [12:0]  write_count;
  queue_entry_t queue [2];
  logic         queue_write_pointer;
  logic         queue_read_pointer;
  logic [1:0]   queue_count;
  logic         accept;
  logic         pop;
  queue_entry_t head;
  logic         head_write;
  logic [1:0]   head_bank;
  logic [1:0]   queue_count_next;
  logic [12:0]  write_count_next;
  logic [12:0]  backlog_next;

  // Accept an entry and give it the next write position
  assign accept = sample_valid && sample_ready;

  // Let the head write wait a cycle while its bank is being read
  assign head = queue[queue_read_pointer];
  assign head_bank = head.slot[1:0];
  assign pop = (queue_count != 2'd0) && (head.empty || !(read_enable && read_bank == head_bank));
  assign head_write = pop && !head.empty;

  assign commit_valid = pop && !flush_apply;
  assign commit_gate = head.gate;
  assign commit_empty = head.empty;

  // Keep ready registered, a write is allowed while it stays within 32 entries of the oldest unread gate
  assign queue_count_next = queue_count + {1'b0, accept} - {1'b0, pop};
  assign write_count_next = write_count + {12'd0, accept};
  assign backlog_next = write_count_next - done_count;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= '0;
      sample_ready <= 1'b0;
    end else if (flush_apply) begin
      write_count <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= '0;
      sample_ready <= 1'b0;
    end else begin
      if (accept) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (pop) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      write_count <= write_count_next;
      queue_count <= queue_count_next;
      sample_ready <= !sample_flush && !flush_done && (queue_count_next <= 2'd1) && (backlog_next <= 13'd31);
    end
  end

  // Write each queue entry through its own clock gate
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    // Open in reset too: a simulation whose reset never falls still clocks the reset value in
    assign entry_enable = (accept && !flush_apply && queue_write_pointer == 1'(entry)) || !rst_n;

    vdp_clock_gate u_entry_gate (
      .clk       (clk_dsp),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    queue_entry_t stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= '{empty: sample_empty, slot: write_count[10:5], gate: write_count[4:0], data: sample_data};
      end
    end

    assign queue[entry] = stored;

    entry_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n)
                                  accept && !flush_apply && queue_write_pointer == 1'(entry) |-> entry_enable)
      else $error("vdp_corner_turn: queue entry %0d written while its clock gate was closed", entry);
  end

  // Mark the cycles after the head entry can have changed
  logic head_moved_q;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      head_moved_q <= 1'b0;
    end else begin
      head_moved_q <= accept || pop || flush_apply;
    end
  end

  // Register the write data once for all four banks, it is only sampled with a write request
  logic [63:0] write_data_q;
  logic        write_data_enable;
  logic        write_data_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign write_data_enable = head_moved_q || !rst_n;

  vdp_clock_gate u_write_data_gate (
    .clk       (clk_dsp),
    .enable    (write_data_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= head.data;
    end
  end

  write_data_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) accept || pop || flush_apply |=> write_data_enable)
    else $error("vdp_corner_turn: the head entry changed while the write data gate was closed");

  // Route the read or the waiting write to each bank
  logic [63:0] bank_data [4];

  vdp_corner_bank u_bank0 (
    .clk_dsp       (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_enable && read_bank == 2'd0),
    .write_request (head_write && head_bank == 2'd0),
    .read_address  (read_address),
    .write_address ({head.slot[5:2], head.gate}),
    .write_data    (write_data_q),
    .read_data     (bank_data[0])
  );

  vdp_corner_bank u_bank1 (
    .clk_dsp       (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_enable && read_bank == 2'd1),
    .write_request (head_write && head_bank == 2'd1),
    .read_address  (read_address),
    .write_address ({head.slot[5:2], head.gate}),
    .write_data    (write_data_q),
    .read_data     (bank_data[1])
  );

  vdp_corner_bank u_bank2 (
    .clk_dsp       (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_enable && read_bank == 2'd2),
    .write_request (head_write && head_bank == 2'd2),
    .read_address  (read_address),
    .write_address ({head.slot[5:2], head.gate}),
    .write_data    (write_data_q),
    .read_data     (bank_data[2])
  );

  vdp_corner_bank u_bank3 (
    .clk_dsp       (clk_dsp),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_enable && read_bank == 2'd3),
    .write_request (head_write && head_bank == 2'd3),
    .read_address  (read_address),
    .write_address ({head.slot[5:2], head.gate}),
    .write_data    (write_data_q),
    .read_data     (bank_data[3])
  );

  // Follow each read through request, macro and bank registers
  read_tag_t tag_request;
  read_tag_t tag_macro;
  bank_tag_t tag_bank;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      tag_request <= '0;
      tag_macro <= '0;
      tag_bank <= '0;
    end else begin
      tag_request <= '{enable: read_enable, bank: read_bank, first: read_first, pass: read_pass,
                       index: read_index, window: read_window};
      tag_macro <= tag_request;
      tag_bank <= '{enable: tag_macro.enable, bank: tag_macro.bank, first: tag_macro.first,
                    pass: tag_macro.pass};
    end
  end

  assign weight_index = tag_macro.index;
  assign weight_window = tag_macro.window;

  // Select the bank one stage after the bank registers, slots outside the history read as zero
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      entry_first <= 1'b0;
      entry_pass <= 1'b0;
      entry_data <= '0;
    end else begin
      entry_first <= tag_bank.first;
      entry_pass <= tag_bank.pass;
      entry_data <= tag_bank.enable ? bank_data[tag_bank.bank] : 64'd0;
    end
  end

endmodule
