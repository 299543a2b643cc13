// Beat tag pipeline

module dpa_tile_tags
  import dpa_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       t0_valid,
  input  logic       t0_first,
  input  logic [2:0] t0_row,
  output logic [6:1] valid,
  output logic       t2_first,
  output logic [2:0] t2_row [COLUMNS],
  output logic [2:0] t6_row
);

  logic [6:1] valid_q;
  logic [5:0] stage_valid;
  logic [6:1] stage_clk;
  logic       t1_first_q;
  logic       t2_first_q;
  logic [2:0] t1_row_q;
  logic [2:0] t3_row_q;
  logic [2:0] t4_row_q;
  logic [2:0] t5_row_q;
  logic [2:0] t6_row_q;

  // Shift the valid bits every cycle
  assign stage_valid = {valid_q[5:1], t0_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid;
    end
  end

  // Gate each tag stage by its incoming valid
  for (genvar stage = 1; stage <= 6; stage++) begin : gen_gate
    dpa_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // Carry the row and first tags
  always_ff @(posedge stage_clk[1]) begin
    t1_first_q <= t0_first;
    t1_row_q <= t0_row;
  end

  always_ff @(posedge stage_clk[2]) begin
    t2_first_q <= t1_first_q;
  end

  // Register the T2 row once for each column
  // Each copy drives the row select of one column, so that the placer puts it
  // beside that column. The keep attribute stops synthesis from merging the
  // equal registers back into one.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic [2:0] t2_row_q;

    (* keep *)
    always_ff @(posedge stage_clk[2]) begin
      t2_row_q <= t1_row_q;
    end

    assign t2_row[column] = t2_row_q;
  end

  always_ff @(posedge stage_clk[3]) begin
    t3_row_q <= t2_row[0];
  end

  always_ff @(posedge stage_clk[4]) begin
    t4_row_q <= t3_row_q;
  end

  always_ff @(posedge stage_clk[5]) begin
    t5_row_q <= t4_row_q;
  end

  always_ff @(posedge stage_clk[6]) begin
    t6_row_q <= t5_row_q;
  end

  assign valid = valid_q;
  assign t2_first = t2_first_q;
  assign t6_row = t6_row_q;

endmodule
