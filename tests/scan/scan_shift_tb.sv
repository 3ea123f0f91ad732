// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = 96;
  localparam int REPEAT_LENGTH = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire [CHAIN_COUNT-1:0] scan_out;

  int mismatches [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  scan_shift_dut dut (.clk, .scan_en, .test_mode, .scan_in, .scan_out);

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Bit of a chain's pattern: 0011 repeated, then a single 1 in zeros
  //
  // Each chain starts the repeat at its own phase and has its single 1 at its
  // own place, so two chains crossed over are told apart.
  function automatic logic pattern_bit(int chain, int index);
    if (index < REPEAT_LENGTH)
      return ((index + chain) % 4) >= 2;
    return index == REPEAT_LENGTH + 1 + 3 * chain;
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  initial begin
    int cycles;
    int passed;
    int failed;
    logic expected;

    cycles = longest_chain() + PATTERN_LENGTH;
    foreach (CHAIN_LENGTH[chain]) begin
      $display("scan: chain %0d expects %0d flops, scan_out %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true");
      scan_in[chain] = pattern_bit(chain, 0);
    end
    $display("scan: shifting %0d cycles with scan_en and test_mode at 1", cycles);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge clk);
      @(negedge clk);

      // Compare each chain once its first bit has come through
      foreach (CHAIN_LENGTH[chain]) begin
        automatic int index = edge_count - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_LENGTH) begin
          expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan: chain %0d bit %0d after %0d cycles: scan_out %b, expected %b", chain, index,
                       edge_count, scan_out[chain], expected);
          end
        end
      end

      // Present the next bit before the next rising edge
      foreach (CHAIN_LENGTH[chain])
        scan_in[chain] = edge_count < PATTERN_LENGTH ? pattern_bit(chain, edge_count) : 1'b0;

      if (edge_count % 1000 == 0)
        $display("scan: %0d of %0d cycles", edge_count, cycles);
    end

    // Result of each chain
    passed = 0;
    failed = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > 0 && checked[chain] == PATTERN_LENGTH && mismatches[chain] == 0) begin
        passed++;
        $display("scan: chain %0d PASS, %0d bits after %0d cycles", chain, checked[chain], CHAIN_LENGTH[chain]);
      end else begin
        failed++;
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
