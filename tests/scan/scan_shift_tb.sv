// Shifts a random stream through every scan chain of a netlist and checks each scan output.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime HALF_PERIOD = 2.5ns;  // 200 MHz shift clock
  localparam int REPORT_LIMIT = 4;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // STIMULUS AND CHECK
  // The value driven before edge n leaves the chain before edge n + length,
  // so scan_out is sampled at the end of each low phase.
  logic [CHAINS-1:0] stream [CYCLES];
  int                mismatches [CHAINS];
  int                unknowns [CHAINS];
  int                failed;

  initial begin
    clk       = 1'b0;
    rst_n     = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[cycle][chain] = 1'($urandom);
      end
      scan_in = stream[cycle];
      #(HALF_PERIOD);

      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < CHAIN_LENGTH[chain]) continue;
        expected = stream[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
        if ($isunknown(scan_out[chain])) begin
          if (unknowns[chain] < REPORT_LIMIT)
            $display("cycle %0d: scan_out[%0d] is %b", cycle, chain, scan_out[chain]);
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < REPORT_LIMIT)
            $display("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain], expected);
          mismatches[chain]++;
        end
      end

      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  %s  %5d checked  %5d mismatches  %5d unknown", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true    ",
               CYCLES - CHAIN_LENGTH[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains over %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
