// Pipelined FP32 multiplier

module dpa_fp32_multiply (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        in_valid,
  input  logic [31:0] operand,
  input  logic        scale_sign,
  input  logic        scale_nan,
  input  logic        scale_infinite,
  input  logic        scale_zero,
  input  logic [9:0]  scale_exponent,
  input  logic [23:0] scale_significand,
  output logic        out_valid,
  output logic [31:0] result
);

  logic        operand_nan;
  logic        operand_infinite;
  logic        operand_zero;
  logic [23:0] operand_significand;
  logic [10:0] exponent_sum;

  logic        valid1_q;
  logic        sign1_q;
  logic        nan1_q;
  logic        infinite1_q;
  logic        zero1_q;
  logic [10:0] exponent1_q;
  logic [11:0][15:0] partial1_q;  // packed: synthesis infers no memory, and each bit keeps its RTL name

  logic        valid2_q;
  logic        sign2_q;
  logic        nan2_q;
  logic        infinite2_q;
  logic        zero2_q;
  logic [10:0] exponent2_q;
  logic [23:0] quarter2_q [4];

  logic        valid3_q;
  logic        sign3_q;
  logic        nan3_q;
  logic        infinite3_q;
  logic        zero3_q;
  logic [10:0] exponent3_q;
  logic [47:0] outer3_q;
  logic [24:0] middle3_q;

  logic        valid4_q;
  logic        sign4_q;
  logic        nan4_q;
  logic        infinite4_q;
  logic        zero4_q;
  logic [10:0] exponent4_q;
  logic [47:0] product4_q;

  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [10:0] exponent_normal;

  logic        valid5_q;
  logic        sign5_q;
  logic        nan5_q;
  logic        infinite5_q;
  logic        zero5_q;
  logic [10:0] exponent5_q;
  logic [22:0] mantissa5_q;

  logic [10:0] biased;
  logic        valid6_q;
  logic [31:0] result6_q;

  // Decode the accumulator value
  assign operand_nan = (operand[30:23] == 8'hFF) & (operand[22:0] != 23'd0);
  assign operand_infinite = (operand[30:23] == 8'hFF) & (operand[22:0] == 23'd0);
  assign operand_zero = operand[30:23] == 8'd0;
  assign operand_significand = {1'b1, operand[22:0]};
  assign exponent_sum = {3'd0, operand[30:23]} - 11'd127 + {scale_exponent[9], scale_exponent};

  // Stage 1: special cases and twelve partial products of 12 by 4 bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sign1_q <= operand[31] ^ scale_sign;
      nan1_q <= operand_nan | scale_nan | (operand_zero & scale_infinite) | (operand_infinite & scale_zero);
      infinite1_q <= operand_infinite | scale_infinite;
      zero1_q <= operand_zero | scale_zero;
      exponent1_q <= exponent_sum;
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 6; j++) begin
          partial1_q[6*i+j] <= operand_significand[12*i +: 12] * scale_significand[4*j +: 4];
        end
      end
    end
  end

  // Stage 2: form the four 12 by 12 products
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1_q) begin
      sign2_q <= sign1_q;
      nan2_q <= nan1_q;
      infinite2_q <= infinite1_q;
      zero2_q <= zero1_q;
      exponent2_q <= exponent1_q;
      for (int k = 0; k < 4; k++) begin
        quarter2_q[k] <= {8'd0, partial1_q[3*k]}
                         + {4'd0, partial1_q[3*k+1], 4'd0}
                         + {partial1_q[3*k+2], 8'd0};
      end
    end
  end

  // Stage 3: add the two middle products
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid3_q <= 1'b0;
    end else begin
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      sign3_q <= sign2_q;
      nan3_q <= nan2_q;
      infinite3_q <= infinite2_q;
      zero3_q <= zero2_q;
      exponent3_q <= exponent2_q;
      outer3_q <= {quarter2_q[3], quarter2_q[0]};
      middle3_q <= {1'b0, quarter2_q[1]} + {1'b0, quarter2_q[2]};
    end
  end

  // Stage 4: complete the product
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid4_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3_q) begin
      sign4_q <= sign3_q;
      nan4_q <= nan3_q;
      infinite4_q <= infinite3_q;
      zero4_q <= zero3_q;
      exponent4_q <= exponent3_q;
      product4_q <= {outer3_q[47:12] + {11'd0, middle3_q}, outer3_q[11:0]};
    end
  end

  // Stage 5: normalise and round to nearest even
  always_comb begin
    if (product4_q[47]) begin
      kept = product4_q[47:24];
      guard = product4_q[23];
      sticky = product4_q[22:0] != 23'd0;
      exponent_normal = exponent4_q + 11'd1;
    end else begin
      kept = product4_q[46:23];
      guard = product4_q[22];
      sticky = product4_q[21:0] != 22'd0;
      exponent_normal = exponent4_q;
    end
  end

  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid5_q <= 1'b0;
    end else begin
      valid5_q <= valid4_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid4_q) begin
      sign5_q <= sign4_q;
      nan5_q <= nan4_q;
      infinite5_q <= infinite4_q;
      zero5_q <= zero4_q;
      exponent5_q <= exponent_normal + {10'd0, rounded[24]};
      mantissa5_q <= rounded[24] ? rounded[23:1] : rounded[22:0];
    end
  end

  // Stage 6: range check and packing
  assign biased = exponent5_q + 11'd127;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid6_q <= 1'b0;
    end else begin
      valid6_q <= valid5_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid5_q) begin
      if (nan5_q) begin
        result6_q <= 32'h7FC0_0000;
      end else if (infinite5_q) begin
        result6_q <= {sign5_q, 8'hFF, 23'd0};
      end else if (zero5_q) begin
        result6_q <= {sign5_q, 31'd0};
      end else if (!biased[10] && biased[9:0] >= 10'd255) begin
        result6_q <= {sign5_q, 8'hFF, 23'd0};
      end else if (biased[10] || biased[9:0] == 10'd0) begin
        result6_q <= {sign5_q, 31'd0};
      end else begin
        result6_q <= {sign5_q, biased[7:0], mantissa5_q};
      end
    end
  end

  assign out_valid = valid6_q;
  assign result = result6_q;

endmodule
