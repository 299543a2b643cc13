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

  // Find a chain's length and polarity, then compare the whole pattern
  // Take the first offset at which every later output bit equals the pattern,
  // true or inverted. Flops that start unknown (four-state) or at a random or
  // zero value (two-state) then give the same result.
  task automatic judge_chain(input int chain);
    int length;
    int expected;
    int mismatches;
    int known;
    logic parity;
    string polarity;
    string wanted;

    // Search the offsets that leave at least the margin to compare
    length = -1;
    for (int offset = 1; offset <= CYCLES - MARGIN && length < 0; offset++) begin
      parity = observed[chain][offset] ^ pattern[chain][0];
      if (parity !== 1'bx) begin
        mismatches = 0;
        for (int cycle = offset; cycle < CYCLES && mismatches == 0; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - offset] ^ parity)) begin
            mismatches++;
          end
        end
        if (mismatches == 0) begin
          length = offset;
        end
      end
    end

    // Describe a chain that never carries the pattern
    if (length < 0) begin
      known = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        known += int'((^observed[chain][cycle]) !== 1'bx);
      end
      report(0, $sformatf("chain %0d: pattern not seen at any offset up to %0d (%0d of %0d output bits known)",
                          chain, CYCLES - MARGIN, known, CYCLES));
      if ($value$plusargs($sformatf("length%0d=%%d", chain), expected) && expected < CYCLES) begin
        mismatches = 0;
        for (int cycle = expected; cycle < CYCLES; cycle++) begin
          mismatches += int'(observed[chain][cycle] !== (pattern[chain][cycle - expected] ^ observed[chain][expected] ^ pattern[chain][0]));
        end
        $display("scan_shift: note  chain %0d: %0d of %0d bits differ at the expected length %0d",
                 chain, mismatches, CYCLES - expected, expected);
      end
      return;
    end

    // Report the match and hold it to the traced length and polarity
    polarity = "true";
    if (parity) begin
      polarity = "inverting";
    end
    report(1, $sformatf("chain %0d: %0d flops, %s, %0d bits compared, 0 mismatches", chain, length, polarity,
                        CYCLES - length));
    if (parity != 1'(length % 2)) begin
      $display("scan_shift: note  chain %0d: parity differs from one inversion per flop", chain);
    end
    if ($value$plusargs($sformatf("length%0d=%%d", chain), expected)) begin
      report(length == expected, $sformatf("chain %0d: length %0d, expected %0d", chain, length, expected));
    end
    if ($value$plusargs($sformatf("inverting%0d=%%d", chain), expected)) begin
      wanted = "true";
      if (expected != 0) begin
        wanted = "inverting";
      end
      report(int'(parity) == expected, $sformatf("chain %0d: %s, expected %s", chain, polarity, wanted));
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
