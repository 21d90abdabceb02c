// Corner-turn word proof

// The partition's inputs other than the clock and scan_en are left open, so each of them is free
// in every cycle. The clock toggles on every step of the solver.
module vdp_bank_word_proof;

  logic clk_dsp = 1'b0;

  always @($global_clock) begin
    clk_dsp <= !clk_dsp;
  end

  // Hold scan shift off, as the sign-off does for the inserted scan enable
  logic [11:0] failures;

  vdp_partition_checked u_partition (
    .clk_dsp  (clk_dsp),
    .scan_en  (1'b0),
    .failures (failures)
  );

  for (genvar check = 0; check < 12; check++) begin : g_check
    always @* begin
      assert (!failures[check]);
    end
  end

endmodule
