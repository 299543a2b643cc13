// Dot-product tile

module dpa_tile
  import dpa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       a_valid,
  input  logic                       a_first,
  input  logic [2:0]                 a_row,
  input  logic [BLOCK_BITS-1:0]      a_data,
  input  logic                       b_load,
  input  logic [TILE_B_BITS-1:0]     b_data,
  input  logic                       drain_load,
  input  logic                       drain_shift,
  input  logic [PAIR_INDEX_BITS-1:0] drain_index,
  input  logic [63:0]                drain_in,
  output logic [63:0]                drain_out,
  input  logic                       scan_en,
  // Scan chains are stitched after synthesis, so the chain input has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       scan_out
);

  logic                   t0_valid;
  logic                   t0_first;
  logic [2:0]             t0_row;
  logic [BLOCK_BITS-1:0]  t0_a;
  logic [TILE_B_BITS-1:0] t0_b;
  logic [6:1]             valid;
  logic                   t2_first;
  logic [2:0]             t2_row [COLUMNS];
  logic [2:0]             t6_row;
  logic [32*ACC_ROWS-1:0] row_words [COLUMNS];
  logic [31:0]            accumulator_word [ACC_ROWS*COLUMNS];

  // Capture the beat
  dpa_tile_input u_input (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .a_valid  (a_valid),
    .a_first  (a_first),
    .a_row    (a_row),
    .a_data   (a_data),
    .b_load   (b_load),
    .b_data   (b_data),
    .t0_valid (t0_valid),
    .t0_first (t0_first),
    .t0_row   (t0_row),
    .t0_a     (t0_a),
    .t0_b     (t0_b)
  );

  // Carry the beat tags
  dpa_tile_tags u_tags (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .t0_valid (t0_valid),
    .t0_first (t0_first),
    .t0_row   (t0_row),
    .valid    (valid),
    .t2_first (t2_first),
    .t2_row   (t2_row),
    .t6_row   (t6_row)
  );

  // Compute the columns
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    dpa_column u_column (
      .clk         (clk),
      .scan_en     (scan_en),
      .stage_valid ({valid, t0_valid}),
      .t2_first    (t2_first),
      .t2_row      (t2_row[column]),
      .t6_row      (t6_row),
      .a_block     (t0_a),
      .b_block     (t0_b[BLOCK_BITS*column+:BLOCK_BITS]),
      .row_words   (row_words[column])
    );

    // Number the accumulators row by row
    for (genvar row = 0; row < ACC_ROWS; row++) begin : gen_row
      assign accumulator_word[row*COLUMNS+column] = row_words[column][32*row+:32];
    end
  end

  // Drain the accumulators
  dpa_tile_drain u_drain (
    .clk              (clk),
    .scan_en          (scan_en),
    .drain_load       (drain_load),
    .drain_shift      (drain_shift),
    .drain_index      (drain_index),
    .accumulator_word (accumulator_word),
    .drain_in         (drain_in),
    .drain_out        (drain_out)
  );

  // Stitch scan chains later in the flow
  assign scan_out = 1'b0;

endmodule
