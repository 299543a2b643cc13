// Tile column

module dpa_column
  import dpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [6:0]             stage_valid,
  input  logic                   t2_first,
  input  logic [2:0]             t2_row,
  input  logic [2:0]             t6_row,
  input  logic [BLOCK_BITS-1:0]  a_block,
  input  logic [BLOCK_BITS-1:0]  b_block,
  output logic [32*ACC_ROWS-1:0] row_words
);

  logic [11:0] t2_magnitude;
  logic [3:0]  t2_leading;
  logic [3:0]  t2_trailing;
  logic        t2_negative;
  logic        t3_sign;
  logic [19:0] t3_magnitude;
  logic [7:0]  t3_exponent;
  logic [8:0]  t3_sticky_exponent;
  logic [7:0]  v_exponent_high;
  logic        v_exponent_low;
  logic        v_zero;
  logic        t3_nan;

  // Multiply and sum the elements
  dpa_column_dot u_dot (
    .clk          (clk),
    .scan_en      (scan_en),
    .t0_valid     (stage_valid[0]),
    .t1_valid     (stage_valid[1]),
    .a_elements   (a_block[4*ELEMENTS-1:0]),
    .b_elements   (b_block[4*ELEMENTS-1:0]),
    .t2_magnitude (t2_magnitude),
    .t2_leading   (t2_leading),
    .t2_trailing  (t2_trailing),
    .t2_negative  (t2_negative)
  );

  // Scale the block sum
  dpa_column_scale u_scale (
    .clk                (clk),
    .scan_en            (scan_en),
    .t0_valid           (stage_valid[0]),
    .t1_valid           (stage_valid[1]),
    .t2_valid           (stage_valid[2]),
    .a_scale            (a_block[BLOCK_BITS-1:4*ELEMENTS]),
    .b_scale            (b_block[BLOCK_BITS-1:4*ELEMENTS]),
    .t2_magnitude       (t2_magnitude),
    .t2_leading         (t2_leading),
    .t2_trailing        (t2_trailing),
    .t2_negative        (t2_negative),
    .t3_sign            (t3_sign),
    .t3_magnitude       (t3_magnitude),
    .t3_exponent        (t3_exponent),
    .t3_sticky_exponent (t3_sticky_exponent),
    .v_exponent_high    (v_exponent_high),
    .v_exponent_low     (v_exponent_low),
    .v_zero             (v_zero),
    .t3_nan             (t3_nan)
  );

  // Accumulate into the row
  dpa_column_accumulator u_accumulator (
    .clk                (clk),
    .scan_en            (scan_en),
    .t2_valid           (stage_valid[2]),
    .t3_valid           (stage_valid[3]),
    .t4_valid           (stage_valid[4]),
    .t5_valid           (stage_valid[5]),
    .t6_valid           (stage_valid[6]),
    .t2_first           (t2_first),
    .t2_row             (t2_row),
    .t6_row             (t6_row),
    .t3_sign            (t3_sign),
    .t3_magnitude       (t3_magnitude),
    .t3_exponent        (t3_exponent),
    .t3_sticky_exponent (t3_sticky_exponent),
    .v_exponent_high    (v_exponent_high),
    .v_exponent_low     (v_exponent_low),
    .v_zero             (v_zero),
    .t3_nan             (t3_nan),
    .row_words          (row_words)
  );

endmodule
