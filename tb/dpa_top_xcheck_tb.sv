// Four-state check of the top's control outputs

`timescale 1ns/1ps

module dpa_top_xcheck_tb;

  localparam int BEAT_BITS = 648;
  localparam int CHAINS = 20;
  localparam int CHUNKS = 2;
  localparam int JOB_BEATS = 8 * (CHUNKS + 1);
  localparam int RESULT_BEATS = 256;
  localparam int CYCLE_LIMIT = 20000;

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_K = 8'h08;
  localparam logic [7:0] ADDR_SCALE = 8'h0C;
  localparam logic [7:0] ADDR_JOBS = 8'h10;
  localparam logic [7:0] ADDR_ID = 8'h14;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Ports
  logic op_valid = 1'b0;
  logic [BEAT_BITS-1:0] op_data = '0;
  logic op_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Check state
  int core_checks = 0;
  int apb_checks = 0;
  int unknowns = 0;
  int results = 0;
  int beats_sent = 0;
  bit core_armed = 0;
  bit apb_armed = 0;
  bit send_beats = 0;
  logic [2:0] ready_history = '0;
  logic [31:0] read_value;
  int seed = 1;

  dpa_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_ready    (op_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run clk at 1 GHz and pclk at 250 MHz with an unrelated phase
  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.0 pclk = ~pclk;
  end

  // Report an unknown output
  task automatic report_unknown(input string name, input string domain);
    unknowns++;
    if (unknowns <= 20) begin
      $display("four_state: FAIL  %s unknown at %0t (%s)", name, $realtime, domain);
    end
  endtask

  // Arm each domain's checks once its internal reset has acted at an edge
  // The core reset reaches the units through one register each, so the
  // copies of the units that drive op_ready and res_valid are watched.
  always @(posedge clk) begin
    if (dut.capture_reset_n === 1'b0 && dut.fifo_reset_n === 1'b0) begin
      core_armed <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (dut.apb_reset_n === 1'b0) begin
      apb_armed <= 1'b1;
    end
  end

  // Check the clk outputs, count transfers and results at mid-cycle
  always @(negedge clk) begin
    if (core_armed) begin
      core_checks++;
      if ((^op_ready) === 1'bx) report_unknown("op_ready", "clk");
      if ((^res_valid) === 1'bx) report_unknown("res_valid", "clk");
      if (res_valid === 1'b1 && (^res_data) === 1'bx) report_unknown("res_data while res_valid", "clk");
      if ((^scan_out) === 1'bx) report_unknown("scan_out", "clk");
    end
    if (op_valid && (op_ready === 1'b1 || ready_history[0] || ready_history[1])) begin
      beats_sent++;
    end
    ready_history = {ready_history[1:0], op_ready === 1'b1};
    if (res_valid === 1'b1 && res_ready) begin
      results++;
    end
  end

  // Check the pclk outputs in every cycle
  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_checks++;
      if ((^apb_pready) === 1'bx) report_unknown("apb_pready", "pclk");
      if ((^apb_pslverr) === 1'bx) report_unknown("apb_pslverr", "pclk");
      if (apb_pready === 1'b1 && (^apb_prdata) === 1'bx) report_unknown("apb_prdata while apb_pready", "pclk");
    end
  end

  // Drive operand beats and a random res_ready just after each edge
  always @(posedge clk) begin
    #0.1;
    op_valid = send_beats && beats_sent < JOB_BEATS;
    for (int byte_index = 0; byte_index < BEAT_BITS / 8; byte_index++) begin
      op_data[byte_index * 8 +: 8] = 8'($random(seed));
    end
    res_ready = ($random(seed) & 3) != 0;
  end

  // Run one APB access
  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    read_value = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Wait until the core's reset has left STATUS
  task automatic wait_core_ready();
    read_value = 32'h8;
    while (read_value[3] !== 1'b0) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0);
    end
  endtask

  // Start a job and stream its beats
  task automatic start_job();
    apb_access(1'b1, ADDR_K, 32'(CHUNKS * 16));
    apb_access(1'b1, ADDR_SCALE, 32'h3FC0_0000);
    apb_access(1'b1, ADDR_CONTROL, 32'd1);
    @(negedge clk);
    beats_sent = 0;
    send_beats = 1'b1;
  endtask

  // Wait for a number of result beats, with a cycle limit
  task automatic wait_results(input int count);
    int cycles;
    cycles = 0;
    while (results < count && cycles < CYCLE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (results < count) begin
      $display("four_state: FAIL  %0d of %0d result beats after %0d cycles", results, count, cycles);
      unknowns++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      $display("four_state: seed %0d", seed);
    end

    // Hold both resets for ten cycles of their clocks
    $display("four_state: both resets from time 0");
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    presetn = 1'b1;

    // Read the constant and the reset values
    $display("four_state: register reads after reset");
    apb_access(1'b0, ADDR_ID, 32'd0);
    apb_access(1'b0, ADDR_JOBS, 32'd0);
    apb_access(1'b0, 8'h40, 32'd0);
    wait_core_ready();

    // Run one job to its last result
    $display("four_state: job of %0d beats, %0d results", JOB_BEATS, RESULT_BEATS);
    start_job();
    wait_results(RESULT_BEATS);
    send_beats = 1'b0;
    apb_access(1'b0, ADDR_STATUS, 32'd0);
    apb_access(1'b0, ADDR_JOBS, 32'd0);

    // Reset the core alone during the drain of a job
    $display("four_state: core reset alone during a drain");
    start_job();
    wait_results(RESULT_BEATS + 40);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    send_beats = 1'b0;
    apb_access(1'b0, ADDR_STATUS, 32'd0);
    apb_access(1'b1, ADDR_STATUS, 32'h4);
    wait_core_ready();

    // Reset the APB side alone during an access, then run a job
    $display("four_state: APB reset alone during an access");
    fork
      apb_access(1'b0, ADDR_STATUS, 32'd0);
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    apb_access(1'b0, ADDR_K, 32'd0);
    wait_core_ready();
    results = 0;
    start_job();
    wait_results(RESULT_BEATS);
    send_beats = 1'b0;
    repeat (20) @(negedge pclk);

    // Report
    $display("four_state: %0d clk cycles and %0d pclk cycles checked, %0d result beats taken, %0d unknowns",
             core_checks, apb_checks, results, unknowns);
    if (unknowns == 0 && core_checks > 0 && apb_checks > 0) begin
      $display("four_state: PASS dpa_top");
    end else begin
      $display("four_state: FAIL dpa_top");
    end
    $finish;
  end

endmodule
