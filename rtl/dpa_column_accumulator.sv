// Column accumulator

module dpa_column_accumulator
  import dpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   t2_valid,
  input  logic                   t3_valid,
  input  logic                   t4_valid,
  input  logic                   t5_valid,
  input  logic                   t6_valid,
  input  logic                   t2_first,
  input  logic [2:0]             t2_row,
  input  logic [2:0]             t6_row,
  input  logic                   t3_sign,
  input  logic [19:0]            t3_magnitude,
  input  logic [7:0]             t3_exponent,
  input  logic [8:0]             t3_sticky_exponent,
  input  logic [7:0]             v_exponent_high,
  input  logic                   v_exponent_low,
  input  logic                   v_zero,
  input  logic                   t3_nan,
  output logic [32*ACC_ROWS-1:0] row_words
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic [31:0] t3_x_q;
  logic [8:0]  t3_x_sticky_exponent_q;
  logic [8:0]  t3_x_distance_q [2];
  logic [8:0]  t3_v_distance_q [2];
  logic        t3_v_low_q;
  logic [26:0] t4_x_q;
  logic [26:0] t4_v_q;
  logic        t4_x_sign_q;
  logic        t4_v_sign_q;
  logic [7:0]  t4_exponent_q;
  logic        t4_nan_q;
  logic [27:0] t5_sum_q;
  logic        t5_sign_q;
  logic [7:0]  t5_exponent_q;
  logic        t5_nan_q;
  logic [22:0] t6_fraction_q;
  logic        t6_guard_q;
  logic        t6_sticky_q;
  logic [7:0]  t6_exponent_q;
  logic        t6_sign_q;
  logic        t6_nan_q;
  logic        t6_zero_q;
  logic [31:0] row_value [ACC_ROWS];
  logic        t3_clk;
  logic        t4_clk;
  logic        t5_clk;
  logic        t6_clk;

  // Count trailing zeros
  function automatic logic [4:0] trailing_zeros_23(input logic [22:0] value);
    trailing_zeros_23 = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros_23 = 5'(i);
      end
    end
  endfunction

  // Count leading zeros
  function automatic logic [4:0] leading_zeros_28(input logic [27:0] value);
    leading_zeros_28 = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zeros_28 = 5'(27 - i);
      end
    end
  endfunction

  // Read the row in T3, so that the alignment starts from a register
  // The loop from this read to the row's write takes 5 cycles, and the next
  // beat of the same row comes at least 8 cycles later.
  logic [31:0] x_word;
  logic [8:0]  x_sticky_exponent;

  assign x_word = t2_first ? 32'd0 : row_value[t2_row];

  // Find the exponent of v at which the alignment drops a bit of x into its sticky bit
  // The row is never subnormal, so its significand has the trailing zeros of
  // its fraction, and a zero row never sets the sticky bit.
  assign x_sticky_exponent = (x_word[30:0] == 31'd0) ? 9'd511 : {1'b0, x_word[30:23]} + 9'd3 + {4'd0, trailing_zeros_23(x_word[22:0])};

  // Subtract the exponents for both outcomes of v's last normalising step
  // The scale path settles that step only at the end of T3, so both
  // differences are registered and T4 selects one.
  logic [8:0] v_exponent [2];
  logic [8:0] x_distance [2];
  logic [8:0] v_distance [2];

  assign v_exponent[0] = v_zero ? 9'd0 : {1'b0, v_exponent_high};
  assign v_exponent[1] = v_zero ? 9'd0 : {1'b0, v_exponent_high} - 9'd1;

  for (genvar step = 0; step < 2; step++) begin : gen_distance
    assign x_distance[step] = v_exponent[step] - {1'b0, x_word[30:23]};
    assign v_distance[step] = {1'b0, x_word[30:23]} - v_exponent[step];
  end

  dpa_clock_gate u_t3_gate (
    .clk       (clk),
    .enable    (t2_valid),
    .scan_en   (scan_en),
    .gated_clk (t3_clk)
  );

  always_ff @(posedge t3_clk) begin
    t3_x_q <= x_word;
    t3_x_sticky_exponent_q <= x_sticky_exponent;
    t3_x_distance_q[0] <= x_distance[0];
    t3_x_distance_q[1] <= x_distance[1];
    t3_v_distance_q[0] <= v_distance[0];
    t3_v_distance_q[1] <= v_distance[1];
    t3_v_low_q <= v_exponent_low;
  end

  // Unpack the row
  logic [7:0]  x_exponent;
  logic [23:0] x_significand;
  logic        x_nan;

  assign x_exponent = t3_x_q[30:23];
  assign x_significand = {(x_exponent != 8'd0), t3_x_q[22:0]};
  assign x_nan = (x_exponent == 8'hFF);

  // Compare exponents, v arriving normalised with exponent 0 for zero
  logic [8:0] x_distance_taken;
  logic [8:0] v_distance_taken;
  logic       x_larger;
  logic [7:0] top_exponent;
  logic [4:0] x_shift;
  logic [4:0] v_shift;

  assign x_distance_taken = t3_x_distance_q[t3_v_low_q];
  assign v_distance_taken = t3_v_distance_q[t3_v_low_q];
  assign x_larger = !v_distance_taken[8];
  assign top_exponent = x_larger ? x_exponent : t3_exponent;
  assign x_shift = !x_larger ? ((x_distance_taken > 9'd26) ? 5'd26 : x_distance_taken[4:0]) : 5'd0;
  assign v_shift = x_larger ? ((v_distance_taken > 9'd27) ? 5'd27 : v_distance_taken[4:0]) : 5'd0;

  // Align both operands to the window of the larger, with sticky bits from the exponents
  logic [25:0] x_shifted;
  logic [25:0] v_shifted;
  logic        x_sticky;
  logic        v_sticky;

  assign x_shifted = {x_significand, 2'd0} >> x_shift;
  assign v_shifted = {t3_magnitude, 6'd0} >> v_shift;
  assign x_sticky = ({1'b0, t3_exponent} >= t3_x_sticky_exponent_q);
  assign v_sticky = ({1'b0, x_exponent} >= t3_sticky_exponent);

  dpa_clock_gate u_t4_gate (
    .clk       (clk),
    .enable    (t3_valid),
    .scan_en   (scan_en),
    .gated_clk (t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    t4_x_q <= {x_shifted, x_sticky};
    t4_v_q <= {v_shifted, v_sticky};
    t4_x_sign_q <= t3_x_q[31];
    t4_v_sign_q <= t3_sign;
    t4_exponent_q <= top_exponent;
    t4_nan_q <= x_nan || t3_nan;
  end

  // Add or subtract the aligned magnitudes
  logic [27:0] magnitude_sum;
  logic [27:0] x_minus_v;
  logic [27:0] v_minus_x;
  logic        same_sign;

  assign same_sign = (t4_x_sign_q == t4_v_sign_q);
  assign magnitude_sum = {1'b0, t4_x_q} + {1'b0, t4_v_q};
  assign x_minus_v = {1'b0, t4_x_q} - {1'b0, t4_v_q};
  assign v_minus_x = {1'b0, t4_v_q} - {1'b0, t4_x_q};

  dpa_clock_gate u_t5_gate (
    .clk       (clk),
    .enable    (t4_valid),
    .scan_en   (scan_en),
    .gated_clk (t5_clk)
  );

  always_ff @(posedge t5_clk) begin
    if (same_sign) begin
      t5_sum_q <= magnitude_sum;
      t5_sign_q <= t4_x_sign_q;
    end else if (!x_minus_v[27]) begin
      t5_sum_q <= x_minus_v;
      t5_sign_q <= t4_x_sign_q;
    end else begin
      t5_sum_q <= v_minus_x;
      t5_sign_q <= t4_v_sign_q;
    end
    t5_exponent_q <= t4_exponent_q;
    t5_nan_q <= t4_nan_q;
  end

  // Normalise the sum
  logic [4:0]  sum_leading;
  logic [26:0] sum_normalised;

  assign sum_leading = leading_zeros_28(t5_sum_q);
  assign sum_normalised = 27'(t5_sum_q << sum_leading);

  dpa_clock_gate u_t6_gate (
    .clk       (clk),
    .enable    (t5_valid),
    .scan_en   (scan_en),
    .gated_clk (t6_clk)
  );

  always_ff @(posedge t6_clk) begin
    t6_fraction_q <= sum_normalised[26:4];
    t6_guard_q <= sum_normalised[3];
    t6_sticky_q <= (sum_normalised[2:0] != 3'd0);
    t6_exponent_q <= t5_exponent_q + 8'd1 - {3'b000, sum_leading};
    t6_sign_q <= t5_sign_q;
    t6_nan_q <= t5_nan_q;
    t6_zero_q <= (t5_sum_q == 28'd0);
  end

  // Round to nearest even, letting a carry out of the significand step the exponent
  logic        round_up;
  logic [30:0] rounded;
  logic [31:0] result;

  assign round_up = t6_guard_q && (t6_sticky_q || t6_fraction_q[0]);
  assign rounded = {t6_exponent_q, t6_fraction_q} + {30'd0, round_up};
  assign result = t6_nan_q ? CANONICAL_NAN : (t6_zero_q ? 32'd0 : {t6_sign_q, rounded});

  // Write the row
  for (genvar row = 0; row < ACC_ROWS; row++) begin : gen_row
    logic        row_clk;
    logic [31:0] t7_row_q;

    dpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (t6_valid && (t6_row == 3'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      t7_row_q <= result;
    end

    assign row_value[row] = t7_row_q;
    assign row_words[32*row+:32] = t7_row_q;
  end

endmodule
