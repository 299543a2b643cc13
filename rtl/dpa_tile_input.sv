// Tile input registers

module dpa_tile_input
  import dpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   a_valid,
  input  logic                   a_first,
  input  logic [2:0]             a_row,
  input  logic [BLOCK_BITS-1:0]  a_data,
  input  logic                   b_load,
  input  logic [TILE_B_BITS-1:0] b_data,
  output logic                   t0_valid,
  output logic                   t0_first,
  output logic [2:0]             t0_row,
  output logic [BLOCK_BITS-1:0]  t0_a,
  output logic [TILE_B_BITS-1:0] t0_b
);

  logic                   t0_valid_q;
  logic                   t0_first_q;
  logic [2:0]             t0_row_q;
  logic [BLOCK_BITS-1:0]  t0_a_q;
  logic [TILE_B_BITS-1:0] b_shadow_q;
  logic [TILE_B_BITS-1:0] b_active_q;
  logic                   a_clk;
  logic                   shadow_clk;
  logic                   active_clk;
  logic                   swap;

  // Track the beat valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_valid_q <= 1'b0;
    end else begin
      t0_valid_q <= a_valid;
    end
  end

  // Capture A and its tags
  dpa_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    t0_first_q <= a_first;
    t0_row_q <= a_row;
    t0_a_q <= a_data;
  end

  // Load the B shadow
  dpa_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (b_load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    b_shadow_q <= b_data;
  end

  // Swap shadow into active on row 0 of a chunk
  assign swap = a_valid && (a_row == 3'd0);

  dpa_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    b_active_q <= b_shadow_q;
  end

  assign t0_valid = t0_valid_q;
  assign t0_first = t0_first_q;
  assign t0_row = t0_row_q;
  assign t0_a = t0_a_q;
  assign t0_b = b_active_q;

endmodule
