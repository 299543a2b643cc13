// Scan shift through every chain of a netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int MARGIN = `SCAN_MARGIN;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire [CHAINS-1:0] chain_out;
  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int seed = 1;
  int failures = 0;

  `include "scan_shift_dut.svh"

  // Shift at 100 MHz
  always #5 shift_clock = ~shift_clock;

  // Report one chain
  task automatic report(input bit ok, input string text);
    if (ok) begin
      $display("scan_shift: pass  %s", text);
    end else begin
      $display("scan_shift: FAIL  %s", text);
      failures++;
    end
  endtask

  // Find a chain's length and parity, then compare the whole pattern
  task automatic judge_chain(input int chain);
    int length;
    int expected;
    int mismatches;
    logic parity;
    string polarity;

    // Take the first known output bit as the first pattern bit
    // The flops start unknown and every one loads SI, so the output stays
    // unknown until the pattern's first bit has passed the whole chain.
    length = -1;
    for (int cycle = 0; cycle < CYCLES && length < 0; cycle++) begin
      if ((^observed[chain][cycle]) !== 1'bx) begin
        length = cycle;
      end
    end
    if (length < 0) begin
      report(0, $sformatf("chain %0d: output unknown for all %0d shift cycles", chain, CYCLES));
      return;
    end
    if (length == 0) begin
      report(0, $sformatf("chain %0d: output known before the first shift (%b), no flops reached", chain, observed[chain][0]));
      return;
    end

    // Compare every later bit, inverted if the first one was
    parity = observed[chain][length] ^ pattern[chain][0];
    mismatches = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ parity)) begin
        mismatches++;
      end
    end
    polarity = parity ? "inverting" : "true";
    report(mismatches == 0 && CYCLES - length >= MARGIN,
           $sformatf("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", chain, length, polarity,
                     CYCLES - length, mismatches));
    if (parity != 1'(length % 2)) begin
      $display("scan_shift: note  chain %0d: parity differs from one inversion per flop", chain);
    end
    if ($value$plusargs($sformatf("length%0d=%%d", chain), expected)) begin
      report(length == expected, $sformatf("chain %0d: length %0d, expected %0d", chain, length, expected));
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("scan_shift: seed %0d", seed);
    end

    // Shift a random pattern into every chain, from time 0 and then after each falling edge
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = chain_out[chain];
        pattern[chain][cycle] = 1'($random(seed));
        chain_in[chain] = pattern[chain][cycle];
      end
      @(negedge shift_clock);
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end
    $display("scan_shift: %0d chains, %0d failed", CHAINS, failures);
    $display("scan_shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
