// Scan chain shift and compare

`timescale 1ns/1ps

module vdp_scan_shifter #(
  parameter int CHAINS = 4
) (
  output logic              scan_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;

  int length [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  bit history [CHAINS][$];
  int longest = 0;
  int cycles;
  int seed = 1;
  int errors = 0;

  initial begin
    scan_clock = 1'b0;
    scan_in = '0;

    // Take each chain's length, counted from the netlist
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan_shift: no length for chain %0d", chain);
        errors++;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 8;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles, seed %0d", CHAINS, longest, cycles, seed);

    // Shift random bits in and compare each chain's output with its input one length earlier
    // Each bit changes a quarter period after the falling edge, so that a falling-edge flop at
    // the head of a chain never sees it change on its own edge.
    for (int cycle = 0; cycle < cycles && errors == 0; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        history[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 4);
      scan_clock = 1'b1;
      #(PERIOD / 2);
      scan_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 < length[chain])
          continue;
        compared[chain]++;
        if (scan_out[chain] !== history[chain][cycle + 1 - length[chain]]) begin
          wrong[chain]++;
          if (wrong[chain] == 1)
            $error("scan_shift: chain %0d shows %b after %0d edges, expected %b", chain, scan_out[chain],
                   cycle + 1, history[chain][cycle + 1 - length[chain]]);
        end
      end
      if ((cycle + 1) % 500 == 0)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < length[chain])
        errors++;
    end
    $display("SCAN_SHIFT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
