// Column dot product

module dpa_column_dot
  import dpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  t0_valid,
  input  logic                  t1_valid,
  input  logic [4*ELEMENTS-1:0] a_elements,
  input  logic [4*ELEMENTS-1:0] b_elements,
  output logic [11:0]           t2_magnitude,
  output logic [3:0]            t2_leading,
  output logic [3:0]            t2_trailing,
  output logic                  t2_negative
);

  localparam int HALF = ELEMENTS / 2;

  logic [11:0] partial [2];
  logic [11:0] t1_partial_q [2];
  logic [11:0] t2_magnitude_q;
  logic [3:0]  t2_leading_q;
  logic [3:0]  t2_trailing_q;
  logic        t2_negative_q;
  logic [12:0] block_sum;
  logic [11:0] negated_sum;
  logic [11:0] sum_magnitude;
  logic [3:0]  sum_leading;
  logic [3:0]  sum_trailing;
  logic        t1_clk;
  logic        t2_clk;

  // Twice an E2M1 magnitude as an integer
  function automatic logic [3:0] double_magnitude(input logic [2:0] code);
    logic [3:0] significand;
    significand = {2'b00, (code[2:1] != 2'd0), code[0]};
    case (code[2:1])
      2'd2: double_magnitude = significand << 1;
      2'd3: double_magnitude = significand << 2;
      default: double_magnitude = significand;
    endcase
  endfunction

  // Multiply and sum each half of the block
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [11:0] total;
      total = '0;
      for (int i = half * HALF; i < (half + 1) * HALF; i++) begin
        logic [3:0]  a_magnitude;
        logic [3:0]  b_magnitude;
        logic [7:0]  product;
        logic        negative;
        a_magnitude = double_magnitude(a_elements[4*i+:3]);
        b_magnitude = double_magnitude(b_elements[4*i+:3]);
        product = a_magnitude * b_magnitude;
        negative = a_elements[4*i+3] ^ b_elements[4*i+3];

        // Negate as ones complement plus the sign bit
        total = total + ({4'b0000, product} ^ {12{negative}}) + {11'd0, negative};
      end
      partial[half] = total;
    end
  end

  // Register the partial sums
  dpa_clock_gate u_t1_gate (
    .clk       (clk),
    .enable    (t0_valid),
    .scan_en   (scan_en),
    .gated_clk (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_partial_q[0] <= partial[0];
    t1_partial_q[1] <= partial[1];
  end

  // Count leading zeros
  function automatic logic [3:0] leading_zeros_12(input logic [11:0] value);
    leading_zeros_12 = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (value[i]) begin
        leading_zeros_12 = 4'(11 - i);
      end
    end
  endfunction

  // Count trailing zeros
  function automatic logic [3:0] trailing_zeros_12(input logic [11:0] value);
    trailing_zeros_12 = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (value[i]) begin
        trailing_zeros_12 = 4'(i);
      end
    end
  endfunction

  // Add the halves into the block sum, and form its negation beside it
  assign block_sum = {t1_partial_q[0][11], t1_partial_q[0]} + {t1_partial_q[1][11], t1_partial_q[1]};
  assign negated_sum = ~t1_partial_q[0] + ~t1_partial_q[1] + 12'd2;

  // Take the magnitude, below 2^12, and normalise it
  assign sum_magnitude = block_sum[12] ? negated_sum : block_sum[11:0];
  assign sum_leading = leading_zeros_12(sum_magnitude);

  // Count the trailing zeros from the sum, which has as many as its magnitude
  assign sum_trailing = trailing_zeros_12(block_sum[11:0]);

  // Register the normalised magnitude with its counts
  dpa_clock_gate u_t2_gate (
    .clk       (clk),
    .enable    (t1_valid),
    .scan_en   (scan_en),
    .gated_clk (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_magnitude_q <= sum_magnitude << sum_leading;
    t2_leading_q <= sum_leading;
    t2_trailing_q <= sum_trailing;
    t2_negative_q <= block_sum[12];
  end

  assign t2_magnitude = t2_magnitude_q;
  assign t2_leading = t2_leading_q;
  assign t2_trailing = t2_trailing_q;
  assign t2_negative = t2_negative_q;

endmodule
