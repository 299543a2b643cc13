// Distribution registers of one tile row

module dpa_distribution
  import dpa_pkg::*;
#(
  parameter int TILE_ROW = 0
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   issue,
  input  logic                   issue_a,
  input  logic                   issue_first,
  input  logic [2:0]             issue_row,
  input  logic                   issue_b,
  input  logic [2:0]             issue_pair,
  input  logic [BEAT_BITS-1:0]   issue_data,
  input  logic                   drain_load,
  input  logic                   drain_shift,
  input  logic [3:0]             drain_index,
  output logic                   tile_reset_n,
  output logic                   a_valid,
  output logic                   a_first,
  output logic [2:0]             a_row,
  output logic [BLOCK_BITS-1:0]  a_data,
  output logic [3:0]             b_load,
  output logic [TILE_B_BITS-1:0] b_data_low,
  output logic [TILE_B_BITS-1:0] b_data_high,
  output logic                   tile_drain_load,
  output logic                   tile_drain_shift,
  output logic [3:0]             tile_drain_index
);

  logic                     load_a;
  logic                     load_b;
  logic                     a_clk;
  logic                     tile_reset_n_q;
  logic                     a_valid_q;
  logic                     a_first_q;
  logic [2:0]               a_row_q;
  logic [BLOCK_BITS-1:0]    a_data_q;
  logic [3:0]               b_load_q;
  logic [2*TILE_B_BITS-1:0] b_data_q;
  logic                     drain_load_q;
  logic                     drain_shift_q;
  logic [3:0]               drain_index_q;

  // Decode the beat for this row
  assign load_a = issue & issue_a;
  assign load_b = issue & issue_b & (issue_pair[2:1] == TILE_ROW[1:0]);

  // Pipeline the core reset to the tiles
  always_ff @(posedge clk) begin
    tile_reset_n_q <= reset_n;
  end

  // Register valid bits and loads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_valid_q <= 1'b0;
      b_load_q <= 4'd0;
      drain_load_q <= 1'b0;
      drain_shift_q <= 1'b0;
    end else begin
      a_valid_q <= load_a;
      b_load_q[0] <= load_b & ~issue_pair[0];
      b_load_q[1] <= load_b & ~issue_pair[0];
      b_load_q[2] <= load_b & issue_pair[0];
      b_load_q[3] <= load_b & issue_pair[0];
      drain_load_q <= drain_load;
      drain_shift_q <= drain_shift;
    end
  end

  // Pass the pair index on every cycle
  // The tiles register it too, and a load takes the index of the cycle before.
  always_ff @(posedge clk) begin
    drain_index_q <= drain_index;
  end

  // Register the A field and tags
  dpa_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (load_a),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_first_q <= issue_first;
    a_row_q <= issue_row;
    a_data_q <= issue_data[BLOCK_BITS-1:0];
  end

  // Register the B field of this row's pairs
  // These 576 registers feed tiles across the whole row and spread along the
  // west strip and its channels, so they hold their value by a multiplexer on
  // the ungated clock. A gated branch of that size took twice the insertion
  // delay of the rest of the tree.
  always_ff @(posedge clk) begin
    if (load_b) begin
      b_data_q <= issue_data[BEAT_BITS-1:BLOCK_BITS];
    end
  end

  assign tile_reset_n = tile_reset_n_q;
  assign a_valid = a_valid_q;
  assign a_first = a_first_q;
  assign a_row = a_row_q;
  assign a_data = a_data_q;
  assign b_load = b_load_q;
  assign b_data_low = b_data_q[TILE_B_BITS-1:0];
  assign b_data_high = b_data_q[2*TILE_B_BITS-1:TILE_B_BITS];
  assign tile_drain_load = drain_load_q;
  assign tile_drain_shift = drain_shift_q;
  assign tile_drain_index = drain_index_q;

endmodule
