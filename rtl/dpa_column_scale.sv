// Column scale path

module dpa_column_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        t0_valid,
  input  logic        t1_valid,
  input  logic        t2_valid,
  input  logic [7:0]  a_scale,
  input  logic [7:0]  b_scale,
  input  logic [11:0] t2_magnitude,
  input  logic [3:0]  t2_leading,
  input  logic [3:0]  t2_trailing,
  input  logic        t2_negative,
  output logic        t3_sign,
  output logic [19:0] t3_magnitude,
  output logic [7:0]  t3_exponent,
  output logic [8:0]  t3_sticky_exponent,
  output logic [7:0]  v_exponent_high,
  output logic        v_exponent_low,
  output logic        v_zero,
  output logic        t3_nan
);

  logic [7:0]  t1_scale_a_q;
  logic [7:0]  t1_scale_b_q;
  logic [7:0]  t2_significand_q;
  logic [7:0]  t2_exponent_q;
  logic [2:0]  t2_trailing_q;
  logic        t2_sign_q;
  logic        t2_nan_q;
  logic        t3_sign_q;
  logic [19:0] t3_magnitude_q;
  logic [7:0]  t3_exponent_q;
  logic [8:0]  t3_sticky_exponent_q;
  logic        t3_nan_q;
  logic [3:0]  a_significand;
  logic [3:0]  b_significand;
  logic [3:0]  a_exponent;
  logic [3:0]  b_exponent;
  logic [1:0]  a_leading;
  logic [1:0]  b_leading;
  logic [3:0]  a_normalised;
  logic [3:0]  b_normalised;
  logic [7:0]  exponent_sum;
  logic [7:0]  normalised_product;
  logic [7:0]  significand_product;
  logic [19:0] product;
  logic [7:0]  exponent_high;
  logic [7:0]  exponent_low;
  logic        zero;
  logic        t1_clk;
  logic        t2_clk;
  logic        t3_clk;

  // Count leading zeros of a subnormal significand
  function automatic logic [1:0] leading_zeros_4(input logic [3:0] value);
    leading_zeros_4 = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (value[i]) begin
        leading_zeros_4 = 2'(3 - i);
      end
    end
  endfunction

  // Count trailing zeros of a normalised significand
  function automatic logic [2:0] trailing_zeros_8(input logic [7:0] value);
    trailing_zeros_8 = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros_8 = 3'(i);
      end
    end
  endfunction

  // Register the block scales
  dpa_clock_gate u_t1_gate (
    .clk       (clk),
    .enable    (t0_valid),
    .scan_en   (scan_en),
    .gated_clk (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_scale_a_q <= a_scale;
    t1_scale_b_q <= b_scale;
  end

  // Unpack E4M3, with subnormals at the exponent of 1
  assign a_significand = {(t1_scale_a_q[6:3] != 4'd0), t1_scale_a_q[2:0]};
  assign b_significand = {(t1_scale_b_q[6:3] != 4'd0), t1_scale_b_q[2:0]};
  assign a_exponent = (t1_scale_a_q[6:3] == 4'd0) ? 4'd1 : t1_scale_a_q[6:3];
  assign b_exponent = (t1_scale_b_q[6:3] == 4'd0) ? 4'd1 : t1_scale_b_q[6:3];

  // Multiply the normalised significands
  assign a_leading = leading_zeros_4(a_significand);
  assign b_leading = leading_zeros_4(b_significand);
  assign a_normalised = a_significand << a_leading;
  assign b_normalised = b_significand << b_leading;
  assign significand_product = {4'd0, a_normalised} * {4'd0, b_normalised};
  assign exponent_sum = {4'd0, a_exponent} + {4'd0, b_exponent} + 8'd124 - {6'd0, a_leading} - {6'd0, b_leading};
  assign normalised_product = significand_product[7] ? significand_product : {significand_product[6:0], 1'b0};

  dpa_clock_gate u_t2_gate (
    .clk       (clk),
    .enable    (t1_valid),
    .scan_en   (scan_en),
    .gated_clk (t2_clk)
  );

  // Normalise the scale product and lower its exponent by each shift
  always_ff @(posedge t2_clk) begin
    t2_significand_q <= normalised_product;
    t2_exponent_q <= significand_product[7] ? exponent_sum : exponent_sum - 8'd1;
    t2_trailing_q <= trailing_zeros_8(normalised_product);
    t2_sign_q <= t1_scale_a_q[7] ^ t1_scale_b_q[7];
    t2_nan_q <= (t1_scale_a_q[6:0] == 7'h7F) || (t1_scale_b_q[6:0] == 7'h7F);
  end

  // Multiply by the normalised block sum, leaving at most one more step to normalise
  assign product = t2_magnitude * t2_significand_q;
  assign exponent_high = t2_exponent_q - {4'd0, t2_leading};
  assign exponent_low = t2_exponent_q - {4'd0, t2_leading} - 8'd1;
  assign zero = !t2_magnitude[11] || !t2_significand_q[7];

  dpa_clock_gate u_t3_gate (
    .clk       (clk),
    .enable    (t2_valid),
    .scan_en   (scan_en),
    .gated_clk (t3_clk)
  );

  // Register v normalised, bit 19 weighing 2 to the exponent minus 127, and exponent 0 for zero
  // The alignment in T4 drops a bit of v into its sticky bit once the row's
  // exponent reaches v's exponent plus its trailing zeros plus 7. The trailing
  // zeros of a product are those of its factors, and the normalising shifts
  // cancel in that sum, so it comes straight from the T2 registers.
  always_ff @(posedge t3_clk) begin
    t3_magnitude_q <= product[19] ? product : {product[18:0], 1'b0};
    t3_exponent_q <= zero ? 8'd0 : (product[19] ? exponent_high : exponent_low);
    t3_sticky_exponent_q <= zero ? 9'd511 : {1'b0, t2_exponent_q} + 9'd7 + {5'd0, t2_trailing} + {6'd0, t2_trailing_q};
    t3_sign_q <= t2_negative ^ t2_sign_q;
    t3_nan_q <= t2_nan_q;
  end

  assign t3_sign = t3_sign_q;
  assign t3_magnitude = t3_magnitude_q;
  assign t3_exponent = t3_exponent_q;
  assign t3_sticky_exponent = t3_sticky_exponent_q;

  // Offer the exponent's parts to the alignment, which compares in T3
  assign v_exponent_high = exponent_high;
  assign v_exponent_low = !product[19];
  assign v_zero = zero;
  assign t3_nan = t3_nan_q;

endmodule
