// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_params.svh"

  localparam real PERIOD_NS = 10.0;

  // Run two passes of the longest chain, so that every chain is loaded and unloaded at least once
  localparam int CYCLES = 2 * MAX_LENGTH + 16;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`include "scan_dut.svh"

  logic [63:0] state;
  logic [CHAINS-1:0] applied [0:CYCLES-1];
  int compared [0:CHAINS-1];
  int mismatches [0:CHAINS-1];
  int unknowns [0:CHAINS-1];
  int first_miss [0:CHAINS-1];

  // Shift clock
  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic int chain_length(input int chain);
    return LENGTHS[chain * 32 +: 32];
  endfunction

  // Draw one bit for every chain from a 64-bit xorshift generator
  task automatic draw_pattern(output logic [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      bits[chain] = state[32];
    end
  endtask

  // Compare every chain whose first pattern bit has reached scan_out
  task automatic check_outputs(input int cycle);
    logic expected;
    logic observed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= chain_length(chain)) begin
        expected = applied[cycle - chain_length(chain)][chain] ^ INVERTED[chain];
        observed = scan_out[chain];
        compared[chain]++;
        if (observed !== 1'b0 && observed !== 1'b1) begin
          unknowns[chain]++;
          if (first_miss[chain] < 0)
            first_miss[chain] = cycle;
        end else if (observed !== expected) begin
          mismatches[chain]++;
          if (first_miss[chain] < 0)
            first_miss[chain] = cycle;
        end
      end
    end
  endtask

  initial begin
    int seed;
    int passed;
    int failed;
    logic [CHAINS-1:0] pattern;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = {32'h9e3779b9, seed[31:0]} | 64'd1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_miss[chain] = -1;
    end
    $display("shifting %0d cycles through %0d chains of up to %0d flops, seed %0d, period %0.1f ns",
             CYCLES, CHAINS, MAX_LENGTH, seed, PERIOD_NS);
    $fflush;

    // Apply a new bit before each rising edge, and read scan_out once that edge has passed
    draw_pattern(pattern);
    scan_in = pattern;
    applied[0] = pattern;
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      draw_pattern(pattern);
      scan_in = pattern;
      applied[cycle] = pattern;
      if (cycle % (CYCLES / 4) == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] > chain_length(chain)) begin
        passed++;
        $display("chain %2d: %5d flops, %0s, pass, %0d bits compared", chain, chain_length(chain),
                 INVERTED[chain] ? "inverted" : "true", compared[chain]);
      end else begin
        failed++;
        $display("chain %2d: %5d flops, %0s, FAIL, %0d of %0d bits wrong and %0d unknown, first at cycle %0d",
                 chain, chain_length(chain), INVERTED[chain] ? "inverted" : "true", mismatches[chain],
                 compared[chain], unknowns[chain], first_miss[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
