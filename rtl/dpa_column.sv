// Tile column

module dpa_column
  import dpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [6:0]            stage_valid,
  input  logic                  t3_first,
  input  logic [2:0]            t3_row,
  input  logic [2:0]            t6_row,
  input  logic [BLOCK_BITS-1:0] a_block,
  input  logic [BLOCK_BITS-1:0] b_block,
  input  logic [2:0]            drain_row,
  output logic [31:0]           drain_word
);

  logic [12:0] t2_sum;
  logic        t3_sign;
  logic [19:0] t3_magnitude;
  logic [7:0]  t3_exponent;
  logic        t3_nan;

  // Multiply and sum the elements
  dpa_column_dot u_dot (
    .clk        (clk),
    .scan_en    (scan_en),
    .t0_valid   (stage_valid[0]),
    .t1_valid   (stage_valid[1]),
    .a_elements (a_block[4*ELEMENTS-1:0]),
    .b_elements (b_block[4*ELEMENTS-1:0]),
    .t2_sum     (t2_sum)
  );

  // Scale the block sum
  dpa_column_scale u_scale (
    .clk          (clk),
    .scan_en      (scan_en),
    .t0_valid     (stage_valid[0]),
    .t1_valid     (stage_valid[1]),
    .t2_valid     (stage_valid[2]),
    .a_scale      (a_block[BLOCK_BITS-1:4*ELEMENTS]),
    .b_scale      (b_block[BLOCK_BITS-1:4*ELEMENTS]),
    .t2_sum       (t2_sum),
    .t3_sign      (t3_sign),
    .t3_magnitude (t3_magnitude),
    .t3_exponent  (t3_exponent),
    .t3_nan       (t3_nan)
  );

  // Accumulate into the row
  dpa_column_accumulator u_accumulator (
    .clk          (clk),
    .scan_en      (scan_en),
    .t3_valid     (stage_valid[3]),
    .t4_valid     (stage_valid[4]),
    .t5_valid     (stage_valid[5]),
    .t6_valid     (stage_valid[6]),
    .t3_first     (t3_first),
    .t3_row       (t3_row),
    .t6_row       (t6_row),
    .t3_sign      (t3_sign),
    .t3_magnitude (t3_magnitude),
    .t3_exponent  (t3_exponent),
    .t3_nan       (t3_nan),
    .drain_row    (drain_row),
    .drain_word   (drain_word)
  );

endmodule
