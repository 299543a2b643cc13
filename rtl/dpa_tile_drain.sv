// Tile drain register

module dpa_tile_drain
  import dpa_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               drain_load,
  input  logic               drain_shift,
  input  logic               pair_high,
  input  logic [31:0]        column_word [COLUMNS],
  input  logic [63:0]        drain_in,
  output logic [63:0]        drain_out
);

  logic [63:0] drain_q;
  logic [63:0] pair_word;
  logic        drain_clk;

  // Select the column pair
  assign pair_word = pair_high ? {column_word[3], column_word[2]} : {column_word[1], column_word[0]};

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
