// Column dot product

module dpa_column_dot
  import dpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   t0_valid,
  input  logic                   t1_valid,
  input  logic [4*ELEMENTS-1:0]  a_elements,
  input  logic [4*ELEMENTS-1:0]  b_elements,
  output logic [12:0]            t2_sum
);

  localparam int HALF = ELEMENTS / 2;

  logic [11:0] partial [2];
  logic [11:0] t1_partial_q [2];
  logic [12:0] t2_sum_q;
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

  // Add the halves into the block sum
  dpa_clock_gate u_t2_gate (
    .clk       (clk),
    .enable    (t1_valid),
    .scan_en   (scan_en),
    .gated_clk (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_sum_q <= {t1_partial_q[0][11], t1_partial_q[0]} + {t1_partial_q[1][11], t1_partial_q[1]};
  end

  assign t2_sum = t2_sum_q;

endmodule
