// Four-state check of the tile's outputs

`timescale 1ns/1ps

module dpa_tile_xcheck_tb;

  localparam int BLOCK_BITS = 72;
  localparam int B_BITS = 288;
  localparam int ROWS = 8;
  localparam int PAIRS = 16;
  localparam int CHUNKS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic a_valid = 1'b0;
  logic a_first = 1'b0;
  logic [2:0] a_row = '0;
  logic [BLOCK_BITS-1:0] a_data = '0;
  logic b_load = 1'b0;
  logic [B_BITS-1:0] b_data = '0;
  logic drain_load = 1'b0;
  logic drain_shift = 1'b0;
  logic [3:0] drain_index = '0;
  logic [63:0] drain_in = '0;
  logic [63:0] drain_out;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  int cycle_checks = 0;
  int drain_checks = 0;
  int unknowns = 0;
  bit armed = 0;
  int seed = 1;

  dpa_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_valid     (a_valid),
    .a_first     (a_first),
    .a_row       (a_row),
    .a_data      (a_data),
    .b_load      (b_load),
    .b_data      (b_data),
    .drain_load  (drain_load),
    .drain_shift (drain_shift),
    .drain_index (drain_index),
    .drain_in    (drain_in),
    .drain_out   (drain_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  // Report an unknown output
  task automatic report_unknown(input string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("four_state: FAIL  %s unknown at %0t", name, $realtime);
    end
  endtask

  // Arm the checks once the reset has acted at an edge
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  // Check scan_out in every cycle
  always @(negedge clk) begin
    if (armed) begin
      cycle_checks++;
      if ((^scan_out) === 1'bx) report_unknown("scan_out");
    end
  end

  // Wait for the next edge and drive just after it
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  // Fill random blocks, with normal scales so that sums stay finite
  task automatic random_block(output logic [BLOCK_BITS-1:0] block);
    for (int word = 0; word < 2; word++) begin
      block[word * 32 +: 32] = $random(seed);
    end
    block[71:64] = 8'h30 + 8'($random(seed) & 8'h1F);
  endtask

  task automatic random_b();
    logic [BLOCK_BITS-1:0] block;
    for (int column = 0; column < 4; column++) begin
      random_block(block);
      b_data[column * BLOCK_BITS +: BLOCK_BITS] = block;
    end
  endtask

  // Send the A beats of one chunk, with the next chunk's B on the first beat
  task automatic send_chunk(input bit first, input bit last);
    logic [BLOCK_BITS-1:0] block;
    for (int row = 0; row < ROWS; row++) begin
      a_valid = 1'b1;
      a_first = first;
      a_row = 3'(row);
      random_block(block);
      a_data = block;
      b_load = (row == 0) && !last;
      random_b();
      next_cycle();
    end
    a_valid = 1'b0;
    b_load = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      $display("four_state: seed %0d", seed);
    end

    // Reset for four cycles
    $display("four_state: reset");
    repeat (4) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    // Load chunk 0's B, then accumulate every row over the chunks
    $display("four_state: %0d chunks into all %0d rows", CHUNKS, ROWS);
    b_load = 1'b1;
    random_b();
    next_cycle();
    b_load = 1'b0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      send_chunk(chunk == 0, chunk == CHUNKS - 1);
      repeat (chunk) next_cycle();
    end
    repeat (10) next_cycle();

    // Load every pair and check the drain register after each load
    $display("four_state: drain loads of all %0d pairs", PAIRS);
    for (int pair = 0; pair < PAIRS; pair++) begin
      drain_load = 1'b1;
      drain_index = 4'(pair);
      next_cycle();
      drain_load = 1'b0;
      drain_checks++;
      if ((^drain_out) === 1'bx) begin
        report_unknown($sformatf("drain_out after drain_load of pair %0d", pair));
      end
      next_cycle();
    end

    // Shift a known word through
    drain_in = {$random(seed), $random(seed)};
    drain_shift = 1'b1;
    next_cycle();
    drain_shift = 1'b0;
    drain_checks++;
    if ((^drain_out) === 1'bx) report_unknown("drain_out after drain_shift");

    // Reset in the middle of a chunk, then accumulate and drain again
    $display("four_state: reset during a chunk");
    fork
      send_chunk(1'b1, 1'b0);
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    send_chunk(1'b1, 1'b1);
    repeat (10) next_cycle();
    for (int pair = 0; pair < PAIRS; pair++) begin
      drain_load = 1'b1;
      drain_index = 4'(pair);
      next_cycle();
      drain_load = 1'b0;
      drain_checks++;
      if ((^drain_out) === 1'bx) begin
        report_unknown($sformatf("drain_out after drain_load of pair %0d, after reset", pair));
      end
    end

    // Report
    $display("four_state: %0d cycles and %0d drain loads checked, %0d unknowns", cycle_checks, drain_checks, unknowns);
    if (unknowns == 0 && cycle_checks > 0) begin
      $display("four_state: PASS dpa_tile");
    end else begin
      $display("four_state: FAIL dpa_tile");
    end
    $finish;
  end

endmodule
