// Lovebug-DPA top level

module dpa_top
  import dpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   op_valid,
  input  logic [BEAT_BITS-1:0]   op_data,
  output logic                   op_ready,
  output logic                   res_valid,
  output logic [63:0]            res_data,
  input  logic                   res_ready,
  input  logic                   apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // The access phase is implied by the registered pready
  input  logic                   apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   apb_pwrite,
  input  logic [7:0]             apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 16 to 19 are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                          core_reset_n;
  logic                          apb_reset_n;

  logic                          start_accept;
  logic [11:0]                   start_chunks;
  logic [31:0]                   start_scale;
  logic                          pending;
  logic                          descriptor_taken;
  logic                          busy_status;
  logic                          resetting_start;
  logic                          cancelled;
  logic                          resetting_sync;
  logic                          done_event;

  logic                          request;
  logic [11:0]                   request_chunks;
  logic [31:0]                   request_scale;
  logic                          accept;
  logic                          core_busy;
  logic                          job_done;
  logic                          job_nonfinite;

  logic                          job_start;
  logic [15:0]                   job_beats;
  logic                          window_closed;
  logic                          head_valid;
  logic [BEAT_BITS-1:0]          head_data;
  logic                          issue;
  logic                          issue_a;
  logic                          issue_first;
  logic [2:0]                    issue_row;
  logic                          issue_b;
  logic [2:0]                    issue_pair;
  logic                          drain_start;
  logic [31:0]                   running_scale;

  logic                          drain_busy;
  logic [TILE_ROWS-1:0]          drain_load;
  logic [TILE_ROWS-1:0]          drain_shift;
  logic [3:0]                    drain_index;
  logic [TILE_ROWS*64-1:0]       chain_data;
  logic                          merge_valid;
  logic [63:0]                   merge_data;
  logic                          scale_sign;
  logic                          scale_nan;
  logic                          scale_infinite;
  logic                          scale_zero;
  logic [9:0]                    scale_exponent;
  logic [23:0]                   scale_significand;
  logic                          product_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  // Both lanes run in step, so the low lane's valid serves both
  logic                          product_high_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]                   product_data;
  logic                          credit_return;

  logic [TILE_ROWS-1:0]          tile_reset_n;
  logic [TILE_ROWS-1:0]          row_a_valid;
  logic [TILE_ROWS-1:0]          row_a_first;
  logic [TILE_ROWS*3-1:0]        row_a_row;
  logic [TILE_ROWS*BLOCK_BITS-1:0] row_a_data;
  logic [TILE_ROWS*4-1:0]        row_b_load;
  logic [TILE_ROWS*TILE_B_BITS-1:0] row_b_data_low;
  logic [TILE_ROWS*TILE_B_BITS-1:0] row_b_data_high;
  logic [TILE_ROWS-1:0]          row_drain_load;
  logic [TILE_ROWS-1:0]          row_drain_shift;
  logic [TILE_ROWS*4-1:0]        row_drain_index;
  logic [TILES*64-1:0]           tile_drain_out;
  logic [TILES-1:0]              tile_scan_out;

  // Synchronize the resets
  dpa_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_reset_n)
  );

  dpa_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_pin_n (presetn),
    .reset_n     (apb_reset_n)
  );

  // Pipeline the core reset to each unit
  // The synchronized reset would cross the die in one cycle, so each unit takes
  // it through a register of its own, which placement puts beside the unit.
  // Every copy has the same depth, so all units leave reset at the same edge.
  // keep stops synthesis from merging the equal registers into one.
  logic                          crossing_reset_n;
  logic                          sequencer_reset_n;
  logic                          capture_reset_n;
  logic [TILE_ROWS-1:0]          row_reset_n;
  logic                          drain_reset_n;
  logic                          multiply_low_reset_n;
  logic                          multiply_high_reset_n;
  logic                          fifo_reset_n;

  (* keep *) always_ff @(posedge clk) crossing_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) sequencer_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) capture_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) drain_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) multiply_low_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) multiply_high_reset_n <= core_reset_n;
  (* keep *) always_ff @(posedge clk) fifo_reset_n <= core_reset_n;

  for (genvar y = 0; y < TILE_ROWS; y++) begin : gen_row_reset
    (* keep *) always_ff @(posedge clk) row_reset_n[y] <= core_reset_n;
  end

  // APB registers
  dpa_apb_regs u_apb_regs (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .start_accept     (start_accept),
    .start_chunks     (start_chunks),
    .start_scale      (start_scale),
    .pending          (pending),
    .descriptor_taken (descriptor_taken),
    .busy_status      (busy_status),
    .resetting_sync   (resetting_sync),
    .resetting_start  (resetting_start),
    .cancelled        (cancelled),
    .done_event       (done_event),
    .job_nonfinite    (job_nonfinite)
  );

  // Crossing between pclk and clk
  dpa_crossing u_crossing (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .start_accept     (start_accept),
    .start_chunks     (start_chunks),
    .start_scale      (start_scale),
    .pending          (pending),
    .descriptor_taken (descriptor_taken),
    .busy_status      (busy_status),
    .resetting_sync   (resetting_sync),
    .resetting_start  (resetting_start),
    .cancelled        (cancelled),
    .done_event       (done_event),
    .clk              (clk),
    .core_reset_n     (crossing_reset_n),
    .request          (request),
    .request_chunks   (request_chunks),
    .request_scale    (request_scale),
    .accept           (accept),
    .core_busy        (core_busy),
    .job_done         (job_done)
  );

  // Sequencer
  dpa_sequencer u_sequencer (
    .clk            (clk),
    .reset_n        (sequencer_reset_n),
    .request        (request),
    .request_chunks (request_chunks),
    .request_scale  (request_scale),
    .accept         (accept),
    .window_closed  (window_closed),
    .drain_busy     (drain_busy),
    .head_valid     (head_valid),
    .job_done       (job_done),
    .job_start      (job_start),
    .job_beats      (job_beats),
    .issue          (issue),
    .issue_a        (issue_a),
    .issue_first    (issue_first),
    .issue_row      (issue_row),
    .issue_b        (issue_b),
    .issue_pair     (issue_pair),
    .drain_start    (drain_start),
    .running_scale  (running_scale),
    .core_busy      (core_busy)
  );

  // Operand capture and skid buffer
  dpa_operand_capture u_operand_capture (
    .clk           (clk),
    .reset_n       (capture_reset_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .op_ready      (op_ready),
    .job_start     (job_start),
    .job_beats     (job_beats),
    .window_closed (window_closed),
    .issue         (issue),
    .head_valid    (head_valid),
    .head_data     (head_data)
  );

  // Distribution registers, one set per tile row
  for (genvar y = 0; y < TILE_ROWS; y++) begin : gen_row
    dpa_distribution #(
      .TILE_ROW (y)
    ) u_distribution (
      .clk              (clk),
      .reset_n          (row_reset_n[y]),
      .scan_en          (scan_en),
      .issue            (issue),
      .issue_a          (issue_a),
      .issue_first      (issue_first),
      .issue_row        (issue_row),
      .issue_b          (issue_b),
      .issue_pair       (issue_pair),
      .issue_data       (head_data),
      .drain_load       (drain_load[y]),
      .drain_shift      (drain_shift[y]),
      .drain_index      (drain_index),
      .tile_reset_n     (tile_reset_n[y]),
      .a_valid          (row_a_valid[y]),
      .a_first          (row_a_first[y]),
      .a_row            (row_a_row[3*y +: 3]),
      .a_data           (row_a_data[BLOCK_BITS*y +: BLOCK_BITS]),
      .b_load           (row_b_load[4*y +: 4]),
      .b_data_low       (row_b_data_low[TILE_B_BITS*y +: TILE_B_BITS]),
      .b_data_high      (row_b_data_high[TILE_B_BITS*y +: TILE_B_BITS]),
      .tile_drain_load  (row_drain_load[y]),
      .tile_drain_shift (row_drain_shift[y]),
      .tile_drain_index (row_drain_index[4*y +: 4])
    );
  end

  // Tiles
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    localparam int Y = t / TILES_PER_ROW;
    localparam int X = t % TILES_PER_ROW;

    logic [63:0] drain_in;

    if (X == 0) begin : gen_west
      assign drain_in = 64'd0;
    end else begin : gen_inner
      assign drain_in = tile_drain_out[64*(t-1) +: 64];
    end

    dpa_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_reset_n[Y]),
      .a_valid     (row_a_valid[Y]),
      .a_first     (row_a_first[Y]),
      .a_row       (row_a_row[3*Y +: 3]),
      .a_data      (row_a_data[BLOCK_BITS*Y +: BLOCK_BITS]),
      .b_load      (row_b_load[4*Y+X]),
      .b_data      ((X % 2 == 0) ? row_b_data_low[TILE_B_BITS*Y +: TILE_B_BITS]
                                 : row_b_data_high[TILE_B_BITS*Y +: TILE_B_BITS]),
      .drain_load  (row_drain_load[Y]),
      .drain_shift (row_drain_shift[Y]),
      .drain_index (row_drain_index[4*Y +: 4]),
      .drain_in    (drain_in),
      .drain_out   (tile_drain_out[64*t +: 64]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[t]),
      .scan_out    (tile_scan_out[t])
    );
  end

  // Take each chain at its east end
  for (genvar y = 0; y < TILE_ROWS; y++) begin : gen_chain
    assign chain_data[64*y +: 64] = tile_drain_out[64*(TILES_PER_ROW*y+TILES_PER_ROW-1) +: 64];
  end

  // Drain controller and merge
  dpa_drain u_drain (
    .clk               (clk),
    .reset_n           (drain_reset_n),
    .scan_en           (scan_en),
    .drain_start       (drain_start),
    .running_scale     (running_scale),
    .credit_return     (credit_return),
    .drain_busy        (drain_busy),
    .drain_load        (drain_load),
    .drain_shift       (drain_shift),
    .drain_index       (drain_index),
    .chain_data        (chain_data),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .scale_sign        (scale_sign),
    .scale_nan         (scale_nan),
    .scale_infinite    (scale_infinite),
    .scale_zero        (scale_zero),
    .scale_exponent    (scale_exponent),
    .scale_significand (scale_significand)
  );

  // Per-tensor multipliers, one per lane
  dpa_fp32_multiply u_multiply_low (
    .clk               (clk),
    .reset_n           (multiply_low_reset_n),
    .in_valid          (merge_valid),
    .operand           (merge_data[31:0]),
    .scale_sign        (scale_sign),
    .scale_nan         (scale_nan),
    .scale_infinite    (scale_infinite),
    .scale_zero        (scale_zero),
    .scale_exponent    (scale_exponent),
    .scale_significand (scale_significand),
    .out_valid         (product_valid),
    .result            (product_data[31:0])
  );

  dpa_fp32_multiply u_multiply_high (
    .clk               (clk),
    .reset_n           (multiply_high_reset_n),
    .in_valid          (merge_valid),
    .operand           (merge_data[63:32]),
    .scale_sign        (scale_sign),
    .scale_nan         (scale_nan),
    .scale_infinite    (scale_infinite),
    .scale_zero        (scale_zero),
    .scale_exponent    (scale_exponent),
    .scale_significand (scale_significand),
    .out_valid         (product_high_valid),
    .result            (product_data[63:32])
  );

  // Result FIFO and result port
  dpa_result_fifo u_result_fifo (
    .clk           (clk),
    .reset_n       (fifo_reset_n),
    .scan_en       (scan_en),
    .in_valid      (product_valid),
    .in_data       (product_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .credit_return (credit_return),
    .job_done      (job_done),
    .job_nonfinite (job_nonfinite)
  );

  // Tie the chains of the top's own registers until they are stitched
  assign scan_out = {{(SCAN_CHAINS-TILES){1'b0}}, tile_scan_out};

endmodule
