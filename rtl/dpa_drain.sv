// Drain controller and chain merge

module dpa_drain
  import dpa_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    drain_start,
  input  logic [31:0]             running_scale,
  input  logic                    credit_return,
  output logic                    drain_busy,
  output logic [TILE_ROWS-1:0]    drain_load,
  output logic [TILE_ROWS-1:0]    drain_shift,
  output logic [3:0]              drain_index,
  input  logic [TILE_ROWS*64-1:0] chain_data,
  output logic                    merge_valid,
  output logic [63:0]             merge_data,
  output logic                    scale_sign,
  output logic                    scale_nan,
  output logic                    scale_infinite,
  output logic                    scale_zero,
  output logic [9:0]              scale_exponent,
  output logic [23:0]             scale_significand
);

  localparam int CREDITS = RESULT_ENTRIES + 1;

  logic        waiting_q;
  logic [2:0]  wait_q;
  logic        active_q;
  logic [1:0]  chain_q;
  logic [3:0]  pair_q;
  logic [1:0]  step_q;
  logic [3:0]  credits_q;
  logic        credit_return_q;
  logic        command;
  logic        final_command;
  logic        token_valid_q;
  logic [1:0]  token_chain_q;
  logic        east_valid_q;
  logic [1:0]  east_chain_q;
  logic        merge_valid_q;
  logic [63:0] merge_data_q;
  logic        merge_clk;
  logic [31:0] scale_raw_q;
  logic        scale_loaded_q;
  logic [4:0]  leading_zeros;
  logic [23:0] subnormal_significand;

  // Wait until the last beat's accumulator row is written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting_q <= 1'b0;
      wait_q <= 3'd0;
    end else if (drain_start) begin
      waiting_q <= 1'b1;
      wait_q <= 3'd7;
    end else if (waiting_q) begin
      wait_q <= wait_q - 3'd1;
      if (wait_q == 3'd1) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // Issue one command per credit
  assign command = active_q & (credits_q != 4'd0);
  assign final_command = (chain_q == 2'd3) & (pair_q == 4'(PAIRS - 1)) & (step_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      chain_q <= 2'd0;
      pair_q <= 4'd0;
      step_q <= 2'd0;
    end else if (waiting_q && wait_q == 3'd1) begin
      active_q <= 1'b1;
      chain_q <= 2'd0;
      pair_q <= 4'd0;
      step_q <= 2'd0;
    end else if (command) begin
      step_q <= step_q + 2'd1;
      if (step_q == 2'd3) begin
        pair_q <= pair_q + 4'd1;
        if (pair_q == 4'(PAIRS - 1)) begin
          chain_q <= chain_q + 2'd1;
        end
      end
      if (final_command) begin
        active_q <= 1'b0;
      end
    end
  end

  assign drain_busy = waiting_q | active_q;

  // Give each tile the pair of its next load one cycle ahead, since a tile
  // registers the index. After a load the index moves on to the next pair,
  // and at the end of a job, or after a reset, it rests at pair 0.
  assign drain_index = (step_q == 2'd0) ? pair_q : pair_q + 4'd1;

  // Load first, then shift three times
  always_comb begin
    for (int y = 0; y < TILE_ROWS; y++) begin
      drain_load[y] = command & (chain_q == y[1:0]) & (step_q == 2'd0);
      drain_shift[y] = command & (chain_q == y[1:0]) & (step_q != 2'd0);
    end
  end

  // Count result FIFO credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return_q <= 1'b0;
      credits_q <= CREDITS[3:0];
    end else begin
      credit_return_q <= credit_return;
      credits_q <= credits_q - {3'd0, command} + {3'd0, credit_return_q};
    end
  end

  // Follow each command to the east edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      token_valid_q <= command;
      east_valid_q <= token_valid_q;
      merge_valid_q <= east_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    token_chain_q <= chain_q;
    east_chain_q <= token_chain_q;
  end

  // Merge the four chains
  dpa_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (east_valid_q),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data_q <= chain_data[east_chain_q*64 +: 64];
  end

  assign merge_valid = merge_valid_q;
  assign merge_data = merge_data_q;

  // Copy the job's scale at the drain start
  always_ff @(posedge clk) begin
    if (drain_start) begin
      scale_raw_q <= running_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_loaded_q <= 1'b0;
    end else begin
      scale_loaded_q <= drain_start;
    end
  end

  // Normalise a subnormal scale once per job
  always_comb begin
    leading_zeros = 5'd22;
    for (int i = 0; i < 23; i++) begin
      if (scale_raw_q[i]) begin
        leading_zeros = 5'(22 - i);
      end
    end
  end

  assign subnormal_significand = {scale_raw_q[22:0], 1'b0} << leading_zeros;

  always_ff @(posedge clk) begin
    if (scale_loaded_q) begin
      scale_sign <= scale_raw_q[31];
      scale_nan <= (scale_raw_q[30:23] == 8'hFF) & (scale_raw_q[22:0] != 23'd0);
      scale_infinite <= (scale_raw_q[30:23] == 8'hFF) & (scale_raw_q[22:0] == 23'd0);
      scale_zero <= (scale_raw_q[30:0] == 31'd0);
      if (scale_raw_q[30:23] == 8'd0) begin
        scale_exponent <= -10'sd127 - {5'd0, leading_zeros};
        scale_significand <= subnormal_significand;
      end else begin
        scale_exponent <= {2'd0, scale_raw_q[30:23]} - 10'd127;
        scale_significand <= {1'b1, scale_raw_q[22:0]};
      end
    end
  end

endmodule
