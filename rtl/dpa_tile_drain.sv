// Tile drain register

module dpa_tile_drain
  import dpa_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       drain_load,
  input  logic                       drain_shift,
  input  logic [PAIR_INDEX_BITS-1:0] drain_index,
  input  logic [31:0]                accumulator_word [ACC_ROWS*COLUMNS],
  input  logic [63:0]                drain_in,
  output logic [63:0]                drain_out
);

  logic [PAIR_INDEX_BITS-1:0] index_q;
  logic [63:0]                drain_q;
  logic [63:0]                pair_word;
  logic                       drain_clk;

  // Register the pair index: a load takes the index of the cycle before it,
  // so the wide select starts from a register inside the tile
  always_ff @(posedge clk) begin
    index_q <= drain_index;
  end

  // Select accumulators 2q and 2q + 1, numbered row by row
  assign pair_word = {accumulator_word[{index_q, 1'b1}], accumulator_word[{index_q, 1'b0}]};

  // Load a pair or pass the western register along
  dpa_clock_gate u_gate (
    .clk       (clk),
    .enable    (drain_load || drain_shift),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_q <= drain_load ? pair_word : drain_in;
  end

  assign drain_out = drain_q;

endmodule
