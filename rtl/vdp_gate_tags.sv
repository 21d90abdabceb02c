// Gate tag queue

module vdp_gate_tags (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [19:0] push_tag,
  input  logic        pop,
  output logic [19:0] head_tag
);

  localparam int DEPTH = 4;

  logic [19:0] tags [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // Keep the tags of the gates between their first read and their centroids
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Write the tag entries through one clock gate, opened by each push
  logic tags_enable;
  logic tags_clk;

  // Open in reset too: a simulation whose reset never falls still clocks the reset value in
  assign tags_enable = push || !rst_n;

  vdp_clock_gate u_tags_gate (
    .clk       (clk_dsp),
    .enable    (tags_enable),
    .scan_en   (scan_en),
    .gated_clk (tags_clk)
  );

  always_ff @(posedge tags_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        tags[i] <= '0;
      end
    end else begin
      tags[write_pointer] <= push_tag;
    end
  end

  assign head_tag = tags[read_pointer];

  tags_gated: assert property (@(posedge clk_dsp) disable iff (!rst_n) push |-> tags_enable)
    else $error("vdp_gate_tags: a push found the tag clock gate closed");

  assert property (@(posedge clk_dsp) disable iff (!rst_n) push && !pop |-> count != 3'(DEPTH))
    else $error("vdp_gate_tags: more than %0d gates in flight", DEPTH);

  assert property (@(posedge clk_dsp) disable iff (!rst_n) pop |-> count != 3'd0)
    else $error("vdp_gate_tags: centroids without a gate");

endmodule
