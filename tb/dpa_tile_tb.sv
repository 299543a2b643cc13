// Tile testbench

`timescale 1ns / 1ps

module dpa_tile_tb;

  // Trace line layout, written by model/gen_cases.py
  localparam int LINE_BITS = 520;
  localparam int DEPTH = 4096;
  localparam int FLAG_BASE = 488;
  localparam int PRESENT = FLAG_BASE + 31;
  localparam int LAST = FLAG_BASE + 30;
  localparam int RESET_N = FLAG_BASE + 29;
  localparam int A_VALID = FLAG_BASE + 28;
  localparam int A_FIRST = FLAG_BASE + 27;
  localparam int A_ROW = FLAG_BASE + 24;
  localparam int B_LOAD = FLAG_BASE + 23;
  localparam int DRAIN_LOAD = FLAG_BASE + 22;
  localparam int DRAIN_SHIFT = FLAG_BASE + 21;
  localparam int DRAIN_INDEX = FLAG_BASE + 17;
  localparam int CHECK_HIGH = FLAG_BASE + 16;
  localparam int CHECK_LOW = FLAG_BASE + 15;
  localparam int A_DATA = 416;
  localparam int B_DATA = 128;
  localparam int DRAIN_IN = 64;
  localparam int MAX_REPORTS = 12;

  logic clk;
  logic rst_n;
  logic a_valid;
  logic a_first;
  logic [2:0] a_row;
  logic [71:0] a_data;
  logic b_load;
  logic [287:0] b_data;
  logic drain_load;
  logic drain_shift;
  logic [3:0] drain_index;
  logic [63:0] drain_in;
  logic [63:0] drain_out;
  logic scan_en;
  logic scan_in;
  logic scan_out;

  logic [LINE_BITS-1:0] trace [DEPTH];
  string test_name;
  string case_file;
  real period_ns;
  int lines;
  int checks = 0;
  int errors = 0;
  bit clock_ready;

  dpa_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_valid     (a_valid),
    .a_first     (a_first),
    .a_row       (a_row),
    .a_data      (a_data),
    .b_load      (b_load),
    .b_data      (b_data),
    .drain_load  (drain_load),
    .drain_shift (drain_shift),
    .drain_index (drain_index),
    .drain_in    (drain_in),
    .drain_out   (drain_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Generate the clock from +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clock_ready = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Drive the pins of one trace line
  task automatic apply(input logic [LINE_BITS-1:0] line);
    rst_n = line[RESET_N];
    a_valid = line[A_VALID];
    a_first = line[A_FIRST];
    a_row = line[A_ROW +: 3];
    a_data = line[A_DATA +: 72];
    b_load = line[B_LOAD];
    b_data = line[B_DATA +: 288];
    drain_load = line[DRAIN_LOAD];
    drain_shift = line[DRAIN_SHIFT];
    drain_index = line[DRAIN_INDEX +: 4];
    drain_in = line[DRAIN_IN +: 64];
  endtask

  // Stop a run that does not finish
  initial begin
    wait (clock_ready);
    #(period_ns * (DEPTH + 100));
    $display("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Play the trace of the selected run
  initial begin
    scan_en = 1'b0;
    scan_in = 1'b0;
    rst_n = 1'b0;
    a_valid = 1'b0;
    a_first = 1'b0;
    a_row = 3'd0;
    a_data = '0;
    b_load = 1'b0;
    b_data = '0;
    drain_load = 1'b0;
    drain_shift = 1'b0;
    drain_index = 4'd0;
    drain_in = '0;
    for (int index = 0; index < DEPTH; index++) begin
      trace[index] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_file = {"tests/cases/tile_", test_name, ".hex"};
    $display("test %s: reading %s", test_name, case_file);
    $readmemh(case_file, trace);

    // Find the last line
    lines = 0;
    for (int index = 0; index < DEPTH; index++) begin
      if (trace[index][PRESENT] !== 1'b1) begin
        break;
      end
      lines = index + 1;
      if (trace[index][LAST] === 1'b1) begin
        break;
      end
    end
    if (lines == 0 || trace[lines - 1][LAST] !== 1'b1) begin
      $display("case file %s missing or incomplete (%0d lines)", case_file, lines);
      errors++;
      lines = 0;
    end
    $display("test %s: %0d cycles", test_name, lines);

    // Apply each line before its edge, check drain_out after it
    wait (clock_ready);
    for (int index = 0; index < lines; index++) begin
      apply(trace[index]);
      @(posedge clk);
      @(negedge clk);
      for (int half = 0; half < 2; half++) begin
        if (trace[index][CHECK_LOW + half]) begin
          checks++;
          if (drain_out[32 * half +: 32] !== trace[index][32 * half +: 32]) begin
            errors++;
            if (errors <= MAX_REPORTS) begin
              $display("MISMATCH cycle %0d drain_out[%0d:%0d] = %08h, expected %08h", index, 32 * half + 31,
                       32 * half, drain_out[32 * half +: 32], trace[index][32 * half +: 32]);
            end
          end
        end
      end
      if (index % 500 == 499) begin
        $display("cycle %0d of %0d: %0d checks, %0d errors", index + 1, lines, checks, errors);
      end
    end

    $display("test %s: %0d cycles, %0d checks, %0d errors", test_name, lines, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
