// Column scale path

module dpa_column_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        t0_valid,
  input  logic        t1_valid,
  input  logic        t2_valid,
  input  logic [7:0]  a_scale,
  input  logic [7:0]  b_scale,
  input  logic [12:0] t2_sum,
  output logic        t3_sign,
  output logic [19:0] t3_magnitude,
  output logic [7:0]  t3_exponent,
  output logic        t3_nan
);

  logic [7:0]  t1_scale_a_q;
  logic [7:0]  t1_scale_b_q;
  logic [7:0]  t2_significand_q;
  logic [4:0]  t2_exponent_q;
  logic        t2_sign_q;
  logic        t2_nan_q;
  logic        t3_sign_q;
  logic [19:0] t3_magnitude_q;
  logic [7:0]  t3_exponent_q;
  logic        t3_nan_q;
  logic [3:0]  a_significand;
  logic [3:0]  b_significand;
  logic [3:0]  a_exponent;
  logic [3:0]  b_exponent;
  logic        sum_negative;
  logic [11:0] sum_complement;
  logic        t1_clk;
  logic        t2_clk;
  logic        t3_clk;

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

  // Multiply the scales
  dpa_clock_gate u_t2_gate (
    .clk       (clk),
    .enable    (t1_valid),
    .scan_en   (scan_en),
    .gated_clk (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_significand_q <= a_significand * b_significand;
    t2_exponent_q <= {1'b0, a_exponent} + {1'b0, b_exponent};
    t2_sign_q <= t1_scale_a_q[7] ^ t1_scale_b_q[7];
    t2_nan_q <= (t1_scale_a_q[6:0] == 7'h7F) || (t1_scale_b_q[6:0] == 7'h7F);
  end

  // Take the magnitude of S inside the product as ones complement plus one scale product
  assign sum_negative = t2_sum[12];
  assign sum_complement = t2_sum[11:0] ^ {12{sum_negative}};

  dpa_clock_gate u_t3_gate (
    .clk       (clk),
    .enable    (t2_valid),
    .scan_en   (scan_en),
    .gated_clk (t3_clk)
  );

  // Scale the block sum, bit 19 of the magnitude weighing 2 to the exponent minus 127
  always_ff @(posedge t3_clk) begin
    t3_magnitude_q <= sum_complement * t2_significand_q + ({12'd0, t2_significand_q} & {20{sum_negative}});
    t3_exponent_q <= {3'b000, t2_exponent_q} + 8'd124;
    t3_sign_q <= sum_negative ^ t2_sign_q;
    t3_nan_q <= t2_nan_q;
  end

  assign t3_sign = t3_sign_q;
  assign t3_magnitude = t3_magnitude_q;
  assign t3_exponent = t3_exponent_q;
  assign t3_nan = t3_nan_q;

endmodule
