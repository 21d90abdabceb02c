// Synchronizer model with late bits

// Bench-only stand-in for rtl/vdp_sync.sv, with the same ports and parameters. A bit set in late
// takes every change of d one edge later than the RTL, as a first stage that resolves to the old
// value would. The bench sets late per instance by a hierarchical write.
module vdp_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] late = '0;
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] stage [STAGES];

  // shift the foreign value through the stages, late bits from the edge before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= RESET_VALUE;
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= RESET_VALUE;
      end
    end else begin
      previous <= d;
      stage[0] <= (d & ~late) | (previous & late);
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
