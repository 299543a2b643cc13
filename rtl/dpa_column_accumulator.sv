// Column accumulator

module dpa_column_accumulator
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        t3_valid,
  input  logic        t4_valid,
  input  logic        t5_valid,
  input  logic        t6_valid,
  input  logic        t3_first,
  input  logic [2:0]  t3_row,
  input  logic [2:0]  t6_row,
  input  logic        t3_sign,
  input  logic [19:0] t3_magnitude,
  input  logic [7:0]  t3_exponent,
  input  logic        t3_nan,
  input  logic [2:0]  drain_row,
  output logic [31:0] drain_word
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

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
  logic        t4_clk;
  logic        t5_clk;
  logic        t6_clk;

  // Count leading zeros
  function automatic logic [4:0] leading_zeros_20(input logic [19:0] value);
    leading_zeros_20 = 5'd20;
    for (int i = 0; i < 20; i++) begin
      if (value[i]) begin
        leading_zeros_20 = 5'(19 - i);
      end
    end
  endfunction

  function automatic logic [4:0] leading_zeros_28(input logic [27:0] value);
    leading_zeros_28 = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zeros_28 = 5'(27 - i);
      end
    end
  endfunction

  // Read the row and unpack it
  logic [31:0] x_word;
  logic [7:0]  x_exponent;
  logic [23:0] x_significand;
  logic        x_nan;

  assign x_word = t3_first ? 32'd0 : row_value[t3_row];
  assign x_exponent = x_word[30:23];
  assign x_significand = {(x_exponent != 8'd0), x_word[22:0]};
  assign x_nan = (x_exponent == 8'hFF);

  // Find the exponent of the scaled block sum
  logic [4:0] v_leading;
  logic       v_zero;
  logic [7:0] v_exponent;

  assign v_leading = leading_zeros_20(t3_magnitude);
  assign v_zero = (t3_magnitude == 20'd0);
  assign v_exponent = v_zero ? 8'd0 : t3_exponent - {3'b000, v_leading};

  // Compare exponents
  logic       x_larger;
  logic [7:0] top_exponent;
  logic [8:0] x_distance;
  logic [8:0] v_distance;
  logic [4:0] x_shift;
  logic [5:0] v_shift;

  assign x_larger = (x_exponent >= v_exponent);
  assign top_exponent = x_larger ? x_exponent : v_exponent;
  assign x_distance = {1'b0, v_exponent} - {1'b0, x_exponent};
  assign v_distance = x_larger ? ({1'b0, x_exponent} + 9'd19 - {1'b0, t3_exponent}) : (9'd19 - {4'd0, v_leading});
  assign x_shift = !x_larger ? ((x_distance > 9'd26) ? 5'd26 : x_distance[4:0]) : 5'd0;
  assign v_shift = (v_distance[8] || (v_distance > 9'd46)) ? 6'd46 : v_distance[5:0];

  // Align both operands to the window of the larger
  logic [49:0] x_shifted;
  logic [46:0] v_shifted;

  assign x_shifted = {x_significand, 26'd0} >> x_shift;
  assign v_shifted = 47'({t3_magnitude, 46'd0} >> v_shift);

  dpa_clock_gate u_t4_gate (
    .clk       (clk),
    .enable    (t3_valid),
    .scan_en   (scan_en),
    .gated_clk (t4_clk)
  );

  always_ff @(posedge t4_clk) begin
    t4_x_q <= {x_shifted[49:24], (x_shifted[23:0] != 24'd0)};
    t4_v_q <= {v_shifted[46:21], (v_shifted[20:0] != 21'd0)};
    t4_x_sign_q <= x_word[31];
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
  end

  // Read a row for the drain
  assign drain_word = row_value[drain_row];

endmodule
