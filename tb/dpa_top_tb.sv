// Lovebug-DPA top-level testbench

`timescale 1ns/1ps

module dpa_top_tb;

  // Shapes
  localparam int BEAT_BITS = 648;
  localparam int RESULT_BEATS = 256;
  localparam int FILE_CASES = 14;
  localparam int CASES = 16;
  localparam int BEAT_SLOTS = 2056;
  localparam int JOB_CYCLE_BOUND = 2360;
  localparam int FIRST_RESULT_CYCLE = 2076;
  localparam int ERROR_LIMIT = 20;

  // Case numbers
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_SMALL_A = 1;
  localparam int CASE_SMALL_B = 2;
  localparam int CASE_SMALL_C = 3;
  localparam int CASE_SPECIAL = 4;
  localparam int CASE_FLUSH = 5;
  localparam int CASE_OVERFLOW = 6;
  localparam int CASE_SCALE_NAN = 7;
  localparam int CASE_SCALE_INF = 8;
  localparam int CASE_SCALE_ZERO = 9;
  localparam int CASE_ZERO_POSITIVE = 10;
  localparam int CASE_ZERO_NEGATIVE = 11;
  localparam int CASE_CANCEL = 12;
  localparam int CASE_ALIGN = 13;
  localparam int CASE_LAST_LOW = 14;
  localparam int CASE_LAST_HIGH = 15;

  // Register addresses
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_K = 8'h08;
  localparam logic [7:0] ADDR_SCALE = 8'h0C;
  localparam logic [7:0] ADDR_JOBS = 8'h10;
  localparam logic [7:0] ADDR_ID = 8'h14;

  // Status bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
  localparam logic [31:0] STATUS_NONFINITE = 32'h10;

  // Register constants
  localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0401;

  // Sample and drive points after each clock edge
  localparam real SAMPLE_DELAY = 0.05;
  localparam real DRIVE_DELAY = 0.1;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Operand port
  logic op_valid = 1'b0;
  logic [BEAT_BITS-1:0] op_data = '0;
  logic op_ready;

  // Result port
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;

  // APB port
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = 8'h00;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan port, held in functional mode
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  logic [19:0] scan_out;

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

  // Run control
  string test_name = "workload";
  string tests [$];
  int seed = 1;
  bit setup_done = 1'b0;
  int errors = 0;
  real watchdog_ns = 50000.0;

  // Report a mismatch and stop after too many
  function automatic void report(string message);
    errors = errors + 1;
    $display("%t  MISMATCH  %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%t  stopping after %0d mismatches", $realtime, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Generate random numbers from the run's own seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [671:0] bits;
    for (int word = 0; word < 21; word++) begin
      bits[32*word +: 32] = random_word();
    end
    return bits[BEAT_BITS-1:0];
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Test cases
  string case_name [0:CASES-1] = '{"workload", "small_a", "small_b", "small_c", "special",
                                    "flush", "overflow", "scale_nan", "scale_inf", "scale_zero",
                                    "zero_positive", "zero_negative", "cancel", "align", "last_low", "last_high"};
  logic [BEAT_BITS-1:0] operand_memory [0:CASES*BEAT_SLOTS-1];
  logic [63:0] result_memory [0:CASES*RESULT_BEATS-1];
  logic [31:0] descriptor_memory [0:1];
  logic [31:0] case_k [0:CASES-1];
  logic [31:0] case_scale [0:CASES-1];
  int case_beats [0:CASES-1];
  bit case_nonfinite [0:CASES-1];

  // Tell whether either half of a result beat has an all-ones exponent
  function automatic bit beat_nonfinite(logic [63:0] beat);
    return beat[30:23] == 8'hFF || beat[62:55] == 8'hFF;
  endfunction

  // Build a one-chunk job whose only non-finite result is in the last result beat
  // Row 7 of A and one column of tile 12 hold 6 with scale 448 and all else is zero, so that
  // C[7][column] is 115,605,504 and SCALE 2^127 overflows it to +inf while every zero stays +0.
  // Result beat 255 carries C[7][50] in its low half and C[7][51] in its high half.
  task automatic build_last_beat_case(int id, int column);
    localparam logic [71:0] LARGEST_BLOCK = {8'h7E, 64'h7777_7777_7777_7777};
    logic [BEAT_BITS-1:0] beat;
    case_k[id] = 32'h0000_0010;
    case_scale[id] = 32'h7F00_0000;
    case_beats[id] = 16;
    for (int index = 0; index < 16; index++) begin
      beat = '0;
      if (index == 6) begin
        beat[72 + 72 * (column - 48) +: 72] = LARGEST_BLOCK;
      end
      if (index == 15) begin
        beat[71:0] = LARGEST_BLOCK;
      end
      operand_memory[id * BEAT_SLOTS + index] = beat;
    end
    for (int index = 0; index < RESULT_BEATS; index++) begin
      result_memory[id * RESULT_BEATS + index] = 64'h0;
    end
    result_memory[id * RESULT_BEATS + RESULT_BEATS - 1] = (column == 50) ? 64'h0000_0000_7F80_0000 : 64'h7F80_0000_0000_0000;
  endtask

  // Load every case and check that each file is complete
  task automatic load_cases();
    string path;
    for (int index = 0; index < CASES * BEAT_SLOTS; index++) begin
      operand_memory[index] = '1;
    end
    for (int index = 0; index < CASES * RESULT_BEATS; index++) begin
      result_memory[index] = '1;
    end
    for (int id = 0; id < FILE_CASES; id++) begin
      descriptor_memory[0] = '1;
      descriptor_memory[1] = '1;
      path = {"tests/cases/", case_name[id], "_desc.hex"};
      $readmemh(path, descriptor_memory);
      case_k[id] = descriptor_memory[0];
      case_scale[id] = descriptor_memory[1];
      case_beats[id] = 8 * (int'(case_k[id][15:4]) + 1);
      if (case_k[id] == '1 || case_k[id] == 0 || case_k[id][3:0] != 0 || case_k[id][31:16] != 0) begin
        report($sformatf("case %s: descriptor missing or K %h not a multiple of 16 below 65,536", case_name[id], case_k[id]));
        case_beats[id] = 16;
        continue;
      end
      if (case_beats[id] > BEAT_SLOTS) begin
        report($sformatf("case %s: %0d beats do not fit the bench", case_name[id], case_beats[id]));
        case_beats[id] = 16;
        continue;
      end
      path = {"tests/cases/", case_name[id], "_ops.hex"};
      $readmemh(path, operand_memory, id * BEAT_SLOTS);
      if (operand_memory[id * BEAT_SLOTS + case_beats[id] - 1] == '1) begin
        report($sformatf("case %s: operand file missing or shorter than %0d beats", case_name[id], case_beats[id]));
      end
      if (case_beats[id] < BEAT_SLOTS && operand_memory[id * BEAT_SLOTS + case_beats[id]] != '1) begin
        report($sformatf("case %s: operand file longer than %0d beats", case_name[id], case_beats[id]));
      end
      path = {"tests/cases/", case_name[id], "_res.hex"};
      $readmemh(path, result_memory, id * RESULT_BEATS);
      for (int beat = 0; beat < RESULT_BEATS; beat++) begin
        if (result_memory[id * RESULT_BEATS + beat] == '1) begin
          report($sformatf("case %s: result file missing or short at beat %0d", case_name[id], beat));
          break;
        end
      end
      $display("%t  loaded case %s: K %0d, SCALE %h, %0d beats", $realtime, case_name[id], case_k[id], case_scale[id], case_beats[id]);
    end
    build_last_beat_case(CASE_LAST_LOW, 50);
    build_last_beat_case(CASE_LAST_HIGH, 51);

    // Mark the cases with a non-finite result
    for (int id = 0; id < CASES; id++) begin
      case_nonfinite[id] = 1'b0;
      for (int beat = 0; beat < RESULT_BEATS; beat++) begin
        if (beat_nonfinite(result_memory[id * RESULT_BEATS + beat])) begin
          case_nonfinite[id] = 1'b1;
        end
      end
    end
  endtask

  // Clock generators
  real clk_period = 1.0;
  real pclk_period = 4.0;
  real pclk_phase = 1.37;
  real pclk_stretch = 0.0;
  real pclk_rise_time = 0.0;

  initial begin : clk_generator
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : pclk_generator
    wait (setup_done);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      pclk_rise_time = $realtime;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  // Count edges and reset samples
  // The core's internal reset passes the two synchronizer flops and one
  // pipeline register ahead of each unit.
  localparam int CORE_RESET_DEPTH = 3;
  int unsigned clk_edges = 0;
  int unsigned pclk_edges = 0;
  int core_reset_low_edges = 0;
  int apb_reset_low_edges = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (!rst_n) begin
      core_reset_low_edges <= core_reset_low_edges + 1;
    end else begin
      core_reset_low_edges <= 0;
    end
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    if (!presetn) begin
      apb_reset_low_edges <= apb_reset_low_edges + 1;
    end else begin
      apb_reset_low_edges <= 0;
    end
  end

  // Operand source state
  int source_jobs [$];
  int source_beat = 0;
  int source_stall = 0;
  int source_gap = 0;
  int source_serial = 0;
  bit source_armed = 1'b0;
  bit source_stall_mode = 1'b0;
  bit source_garbage = 1'b0;
  bit source_enabled = 1'b1;
  int source_gap_cycles = 0;
  bit operand_transfer = 1'b0;
  bit ready_at_transfer = 1'b0;
  bit ready_now = 1'b0;
  bit ready_last = 1'b0;
  bit ready_before = 1'b0;
  longint first_operand_cycle = -1;
  longint last_operand_cycle = -1;
  int window_transfers = 0;
  int operand_transfers = 0;
  int jobs_started = 0;
  int jobs_fed = 0;
  int idle_ready_cycles = 0;
  bit core_reset_seen = 1'b0;
  int stall_phase = 0;

  // Follow-up state of the core reset
  bit check_ready_after_reset = 1'b0;
  bit ready_low_expected = 1'b0;
  real first_ready_after_reset = -1.0;
  bit op_ready_seen = 1'b0;
  int core_reset_flushes = 0;
  int core_reset_pulses = 0;
  int start_taken_flushes = 0;
  bit start_rule_broken = 1'b0;
  real access_setup_edge = 0.0;
  real access_data_edge = 0.0;
  int unsigned access_data_count = 0;

  // Result sink state
  int sink_jobs [$];
  int sink_beat = 0;
  int sink_stall = 0;
  int sink_serial = 0;
  bit sink_armed = 1'b0;
  bit sink_stall_mode = 1'b0;
  int sink_random_percent = 0;
  bit result_transfer = 1'b0;
  logic [63:0] transfer_data;
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  longint first_result_cycle = -1;
  longint last_result_cycle = -1;
  int jobs_completed = 0;
  real completion_times [$];
  longint completion_cycles [$];
  real result_beat_time = -1.0;
  int after_reset_jobs [$];
  int results_checked = 0;
  int operand_stall_cycles = 0;
  int result_stall_cycles = 0;
  int sink_last_stall = 0;
  bit last_beat_held = 1'b0;

  // NONFINITE model
  bit job_nonfinite = 1'b0;
  bit completion_nonfinite [$];
  real last_result_time = -1.0;
  int unsigned last_result_pclk = 0;
  real nonfinite_clear_time = -1.0;

  // Stall every operand beat, and every other result beat of a job in turn
  function automatic int operand_stall_length(int serial, int position);
    return ((position + serial + stall_phase) % 20) + 1;
  endfunction

  function automatic int result_stall_length(int serial, int position);
    if ((position + serial) % 2 != 0) begin
      return 0;
    end
    return ((position / 2 + 7 * serial + stall_phase) % 20) + 1;
  endfunction

  function automatic void queue_job(int id);
    source_jobs.push_back(id);
    sink_jobs.push_back(id);
  endfunction

  // Account for the operand beat transferred at the last edge
  function automatic void finish_operand_transfer();
    if (!operand_transfer) begin
      return;
    end
    operand_transfer = 1'b0;
    operand_transfers = operand_transfers + 1;
    if (first_operand_cycle < 0) begin
      first_operand_cycle = longint'(clk_edges);
    end
    if (!ready_at_transfer) begin
      window_transfers = window_transfers + 1;
    end
    source_beat = source_beat + 1;
    source_armed = 1'b0;
    if (source_beat == case_beats[source_jobs[0]]) begin
      void'(source_jobs.pop_front());
      source_beat = 0;
      source_serial = source_serial + 1;
      jobs_fed = jobs_fed + 1;
      last_operand_cycle = longint'(clk_edges);
      source_gap = source_gap_cycles;
    end
  endfunction

  // Check the result beat transferred at the last edge
  function automatic void finish_result_transfer();
    int id;
    logic [63:0] expected;
    if (!result_transfer) begin
      return;
    end
    result_transfer = 1'b0;
    sink_armed = 1'b0;
    if (sink_jobs.size() == 0) begin
      report($sformatf("result beat %h transferred while no job was expected", transfer_data));
      return;
    end
    id = sink_jobs[0];
    expected = result_memory[id * RESULT_BEATS + sink_beat];
    results_checked = results_checked + 1;
    job_nonfinite = job_nonfinite | beat_nonfinite(transfer_data);
    if (transfer_data !== expected) begin
      report($sformatf("job %0d (%s) result beat %0d (y %0d, q %0d, x %0d): got %h, expected %h",
                       sink_serial, case_name[id], sink_beat, sink_beat / 64, (sink_beat / 4) % 16,
                       3 - sink_beat % 4, transfer_data, expected));
    end
    sink_beat = sink_beat + 1;
    if (first_result_cycle < 0) begin
      first_result_cycle = longint'(clk_edges);
    end
    last_result_cycle = longint'(clk_edges);
    result_beat_time = $realtime - DRIVE_DELAY;
    if (sink_beat == RESULT_BEATS) begin
      void'(sink_jobs.pop_front());
      sink_beat = 0;
      sink_serial = sink_serial + 1;
      jobs_completed = jobs_completed + 1;
      completion_times.push_back($realtime);
      completion_cycles.push_back(longint'(clk_edges));
      completion_nonfinite.push_back(job_nonfinite);

      // Note the last pclk edge before the transfer edge
      last_result_time = $realtime - DRIVE_DELAY;
      last_result_pclk = (pclk_rise_time > last_result_time) ? pclk_edges - 1 : pclk_edges;
      $display("%t  job %0d (%s) complete in cycle %0d, %0d results checked%s", $realtime, sink_serial - 1,
               case_name[id], clk_edges, results_checked, pick(job_nonfinite, ", non-finite", ""));
      job_nonfinite = 1'b0;
    end
  endfunction

  // Drop the core's jobs once the core reset has taken hold
  function automatic void flush_core_side();
    $display("%t  core reset: %0d operand jobs and %0d result jobs dropped", $realtime, source_jobs.size(), sink_jobs.size());
    source_jobs.delete();
    source_beat = 0;
    source_armed = 1'b0;
    source_stall = 0;
    source_gap = 0;
    sink_jobs.delete();
    sink_beat = 0;
    sink_armed = 1'b0;
    sink_stall = 0;
    job_nonfinite = 1'b0;
    jobs_started = 0;
    jobs_fed = 0;
    ready_now = 1'b0;
    ready_last = 1'b0;
    ready_before = 1'b0;
    held_valid = 1'b0;
    core_reset_flushes = core_reset_flushes + 1;
    if (check_ready_after_reset) begin
      ready_low_expected = 1'b1;
      first_ready_after_reset = -1.0;
    end
    foreach (after_reset_jobs[index]) begin
      queue_job(after_reset_jobs[index]);
    end
    after_reset_jobs.delete();
  endfunction

  // Check the core outputs of the new cycle
  function automatic void check_core_outputs();
    if (core_reset_low_edges >= CORE_RESET_DEPTH + 1) begin
      if (op_ready) begin
        report("op_ready high while rst_n is low");
      end
      if (res_valid) begin
        report("res_valid high while rst_n is low");
      end
      if (core_reset_low_edges == CORE_RESET_DEPTH + 1) begin
        core_reset_seen = 1'b1;
        flush_core_side();
      end
    end
    if (op_ready) begin
      op_ready_seen = 1'b1;
      if (ready_low_expected && core_reset_low_edges == 0 && first_ready_after_reset < 0) begin
        first_ready_after_reset = $realtime;
      end
    end
    if (op_ready && jobs_started <= jobs_fed && core_reset_low_edges == 0 && !ready_low_expected) begin
      idle_ready_cycles = idle_ready_cycles + 1;
    end else begin
      idle_ready_cycles = 0;
    end
    if (idle_ready_cycles == 3) begin
      report("op_ready high for 3 cycles while no started job waits for beats");
    end
  endfunction

  // Drive op_valid and op_data for the new cycle
  function automatic void drive_source();
    bit window;
    bit have;
    bit offer;
    ready_before = ready_last;
    ready_last = ready_now;
    ready_now = op_ready;
    window = ready_now || ready_last || ready_before;
    have = source_enabled && source_jobs.size() != 0;
    offer = 1'b0;
    if (have && !source_armed) begin
      source_stall = source_stall_mode ? operand_stall_length(source_serial, source_beat) : 0;
      source_armed = 1'b1;
    end
    if (have) begin
      if (source_gap > 0) begin
        source_gap = source_gap - 1;
      end else if (source_stall > 0) begin
        if (ready_now) begin
          source_stall = source_stall - 1;
          operand_stall_cycles = operand_stall_cycles + 1;
        end
      end else begin
        offer = 1'b1;
      end
    end

    // Offer random data with op_valid high only where the rule says it is ignored
    if (offer && !(source_garbage && !window && (random_word() & 1) != 0)) begin
      op_valid = 1'b1;
      op_data = operand_memory[source_jobs[0] * BEAT_SLOTS + source_beat];
      operand_transfer = window;
      ready_at_transfer = ready_now;
    end else begin
      op_valid = source_garbage && !window;
      op_data = random_beat();
      operand_transfer = 1'b0;
    end
  endfunction

  // Drive res_ready for the new cycle and check a held beat
  function automatic void drive_sink();
    bit ready;
    if (held_valid && core_reset_low_edges == 0) begin
      if (!res_valid) begin
        report("res_valid fell while res_ready was low");
      end else if (res_data !== held_data) begin
        report($sformatf("res_data changed from %h to %h while res_ready was low", held_data, res_data));
      end
    end
    if (sink_jobs.size() != 0 && !sink_armed) begin
      sink_stall = sink_stall_mode ? result_stall_length(sink_serial, sink_beat) : 0;
      if (sink_beat == RESULT_BEATS - 1 && sink_last_stall > 0) begin
        sink_stall = sink_last_stall;
      end
      sink_armed = 1'b1;
    end
    ready = 1'b1;
    if (sink_stall > 0 && res_valid) begin
      ready = 1'b0;
      sink_stall = sink_stall - 1;
    end else if (sink_random_percent > 0 && random_range(0, 99) < sink_random_percent) begin
      ready = 1'b0;
    end
    res_ready = ready;

    // Judge the result port only once the core reset has acted
    result_transfer = res_valid && ready && core_reset_seen;
    transfer_data = res_data;
    held_valid = res_valid && !ready && core_reset_seen;
    held_data = res_data;
    last_beat_held = held_valid && sink_jobs.size() != 0 && sink_beat == RESULT_BEATS - 1;
    if (held_valid) begin
      result_stall_cycles = result_stall_cycles + 1;
    end
  endfunction

  // Run the core-side ports
  initial begin : core_ports
    wait (setup_done);
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      finish_operand_transfer();
      finish_result_transfer();
      check_core_outputs();
      drive_source();
      drive_sink();
    end
  end

  // Check apb_pready against the APB handshake and presetn
  bit pready_last = 1'b0;
  bit apb_reset_seen = 1'b0;

  initial begin : apb_monitor
    wait (setup_done);
    forever begin
      @(posedge pclk);
      #(SAMPLE_DELAY);
      if (apb_reset_low_edges >= 3) begin
        apb_reset_seen = 1'b1;
      end
      if (!apb_reset_seen) begin
        continue;
      end
      if (apb_pready && apb_reset_low_edges >= 3) begin
        report("apb_pready high while presetn is low");
      end
      if (apb_pready && !apb_psel) begin
        report("apb_pready high after a cycle without apb_psel");
      end
      if (apb_pready && pready_last) begin
        report("apb_pready high in two cycles in a row");
      end
      pready_last = apb_pready;
    end
  end

  // Wait a number of pclk cycles, ending at the drive point
  task automatic pclk_wait(int cycles);
    repeat (cycles) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
  endtask

  // Run one APB access from the drive point after a pclk edge
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                            input int wait_limit, output logic [31:0] read_data, output bit error,
                            output int waits);
    if (apb_pready && apb_reset_low_edges == 0) begin
      report($sformatf("apb_pready high in the setup cycle of an access to %02h", address));
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    access_setup_edge = $realtime;
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready && waits < wait_limit) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      waits = waits + 1;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    access_data_edge = $realtime - DRIVE_DELAY;
    access_data_count = pclk_edges;
    if (apb_pready && write && address[7:2] == ADDR_STATUS[7:2] && write_data[4]) begin
      nonfinite_clear_time = access_data_edge;
    end
    if (!apb_pready) begin
      report($sformatf("no apb_pready for the access to %02h", address));
      error = 1'b1;
    end else if (write && address[7:2] == 0 && write_data[0] && !error) begin
      jobs_started = jobs_started + 1;
      start_taken_flushes = core_reset_flushes;
      note_start_taken();
    end
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 8'(random_word());
    apb_pwdata = random_word();
    if (apb_pready && apb_reset_low_edges == 0) begin
      report($sformatf("apb_pready still high after the access to %02h", address));
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, random_word(), 4, data, error, waits);
    if (waits != 0) begin
      report($sformatf("read of %02h took %0d cycles more than two", address, waits));
    end
    if (error) begin
      report($sformatf("read of %02h ended with apb_pslverr", address));
    end
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    bit error;
    int waits;
    logic [31:0] unused;
    apb_access(1'b1, address, data, 4, unused, error, waits);
    if (waits != 0) begin
      report($sformatf("write of %h to %02h took %0d cycles more than two", data, address, waits));
    end
    if (error) begin
      report($sformatf("write of %h to %02h ended with apb_pslverr", data, address));
    end
  endtask

  task automatic write_refused(input logic [7:0] address, input logic [31:0] data, input string reason);
    bit error;
    int waits;
    logic [31:0] unused;
    apb_access(1'b1, address, data, 4, unused, error, waits);
    if (waits != 0) begin
      report($sformatf("write of %h to %02h took %0d cycles more than two", data, address, waits));
    end
    if (!error) begin
      report($sformatf("write of %h to %02h (%s) was not refused", data, address, reason));
    end
  endtask

  // Judge NONFINITE in a STATUS read against the model and the other bits against the value given
  task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (address[7:2] == ADDR_STATUS[7:2]) begin
      if ((data & ~STATUS_NONFINITE) !== (expected & ~STATUS_NONFINITE)) begin
        report($sformatf("%s: read %h from %02h, expected %h apart from NONFINITE", what, data, address, expected));
      end
      check_nonfinite(data, what);
    end else if (data !== expected) begin
      report($sformatf("%s: read %h from %02h, expected %h", what, data, address, expected));
    end
  endtask

  // Write a job's descriptor and START it
  task automatic program_job(int id);
    apb_write(ADDR_K, case_k[id]);
    apb_write(ADDR_SCALE, case_scale[id]);
  endtask

  task automatic start_job(int id);
    program_job(id);
    apb_write(ADDR_CONTROL, 32'h1);
  endtask

  // Poll STATUS until PENDING is clear
  task automatic wait_pending_clear();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
    end while ((status & STATUS_PENDING) != 0 && reads < 20000);
    if ((status & STATUS_PENDING) != 0) begin
      report("PENDING did not clear");
    end
  endtask

  // Poll STATUS until CORE_RESET is clear
  task automatic wait_core_reset_clear();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
    end while ((status & STATUS_CORE_RESET) != 0 && reads < 100);
    if ((status & STATUS_CORE_RESET) != 0) begin
      report("CORE_RESET did not clear");
    end
  endtask

  // Wait until every queued job has been fed and drained
  task automatic wait_jobs_done(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while ((sink_jobs.size() != 0 || source_jobs.size() != 0) && $realtime < deadline) begin
      pclk_wait(1);
    end
    if (sink_jobs.size() != 0 || source_jobs.size() != 0) begin
      report($sformatf("jobs not done after %0.0f ns: %0d to feed (at beat %0d), %0d to drain (at result %0d)",
                       limit_ns, source_jobs.size(), source_beat, sink_jobs.size(), sink_beat));
    end
  endtask

  // Check JOBS against the jobs completed since presetn last rose
  // A job whose last beat comes fewer than 16 clk cycles before rst_n falls may or may not be
  // counted, so completions within 16 ns ahead of the fall are not required in the count.
  localparam real COUNT_MARGIN_BEFORE_CORE_RESET = 16.0;
  real apb_reset_fall_time = -1.0;
  real apb_reset_rise_time = -1.0;
  int unsigned apb_rise_edge = 0;
  real core_reset_fall_time = -1.0;
  real core_reset_rise_time = -1.0;
  bit core_reset_active = 1'b0;
  bit core_reset_in_flight = 1'b0;
  real core_reset_falls [$];
  int apb_reset_pulses = 0;

  task automatic check_jobs_register();
    logic [31:0] jobs;
    int certain;
    int uncertain;
    bit near_core_reset;
    certain = 0;
    uncertain = 0;
    foreach (completion_times[index]) begin
      near_core_reset = 1'b0;
      foreach (core_reset_falls[fall]) begin
        if (completion_times[index] > core_reset_falls[fall] - COUNT_MARGIN_BEFORE_CORE_RESET &&
            completion_times[index] < core_reset_falls[fall] + 8.0) begin
          near_core_reset = 1'b1;
        end
      end
      if (completion_times[index] > $realtime - 20.0 || near_core_reset) begin
        uncertain = uncertain + 1;
      end else if (completion_times[index] > apb_reset_rise_time + 16.0) begin
        certain = certain + 1;
      end else if (completion_times[index] > apb_reset_fall_time - 16.0) begin
        uncertain = uncertain + 1;
      end
    end
    apb_read(ADDR_JOBS, jobs);
    if (jobs < certain || jobs > certain + uncertain) begin
      report($sformatf("JOBS reads %0d, expected %0d completed jobs%s", jobs, certain,
                       pick(uncertain != 0, $sformatf(" (plus up to %0d that completed around a reset or just now)", uncertain), "")));
    end
  endtask

  // Give the NONFINITE values that a read registered at sample_edge may return
  // A non-finite job counts as certain only when its completion is clear of the read, the last
  // clear of the bit, presetn and every core reset by the margins used for JOBS.
  function automatic void nonfinite_bounds(input real sample_edge, output bit must, output bit may);
    real done;
    bit certain;
    bit possible;
    must = 1'b0;
    may = 1'b0;
    foreach (completion_times[index]) begin
      if (!completion_nonfinite[index]) begin
        continue;
      end
      done = completion_times[index];
      certain = 1'b1;
      possible = 1'b1;

      // Count against the read
      if (done > sample_edge) begin
        possible = 1'b0;
      end else if (done > sample_edge - 20.0) begin
        certain = 1'b0;
      end

      // Count against the last write of bit 4
      if (nonfinite_clear_time >= 0.0) begin
        if (done < nonfinite_clear_time - 20.0) begin
          possible = 1'b0;
        end else if (done < nonfinite_clear_time - 4.0) begin
          certain = 1'b0;
        end
      end

      // Count against presetn
      if (apb_reset_fall_time >= 0.0) begin
        if (done < apb_reset_fall_time - 16.0) begin
          possible = 1'b0;
        end else if (done <= apb_reset_rise_time + 16.0 || apb_reset_rise_time < apb_reset_fall_time) begin
          certain = 1'b0;
        end
      end

      // Count against rst_n
      foreach (core_reset_falls[fall]) begin
        if (done > core_reset_falls[fall] - COUNT_MARGIN_BEFORE_CORE_RESET && done < core_reset_falls[fall] + 8.0) begin
          certain = 1'b0;
        end
      end
      must = must | (certain && possible);
      may = may | possible;
    end
  endfunction

  // Check bit 4 of a STATUS value read in the last access
  function automatic void check_nonfinite(input logic [31:0] status, input string what);
    bit must;
    bit may;
    nonfinite_bounds(access_data_edge, must, may);
    if (status[4] && !may) begin
      report($sformatf("%s: STATUS %h has NONFINITE set, but no non-finite job has been counted since it was cleared", what, status));
    end else if (!status[4] && must) begin
      report($sformatf("%s: STATUS %h has NONFINITE clear after a non-finite job was counted", what, status));
    end
  endfunction

  // Check that the array is idle and JOBS is right
  task automatic check_quiet(input logic [31:0] expected_status);
    pclk_wait(4);
    read_check(ADDR_STATUS, expected_status, "STATUS after the last result");
    check_jobs_register();
  endtask

  // Queue jobs, START each as soon as PENDING is clear, and drain them
  task automatic run_jobs(input int list [$], input real limit_ns);
    foreach (list[index]) begin
      queue_job(list[index]);
    end
    foreach (list[index]) begin
      wait_pending_clear();
      start_job(list[index]);
      $display("%t  started %s", $realtime, case_name[list[index]]);
    end
    wait_jobs_done(limit_ns);
    check_quiet(32'h0);
  endtask

  // Pulse rst_n from the drive point after a clk edge, at a random phase
  task automatic pulse_core_reset(int length);
    #((0.05 + 0.8 * random_fraction()) * clk_period);
    avoid_clock_edges();
    hold_core_reset(length);
  endtask

  // Hold rst_n low for a number of clk cycles from now
  task automatic hold_core_reset(int length);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_fall_time = $realtime;
    core_reset_falls.push_back($realtime);
    core_reset_in_flight = sink_jobs.size() > 1 || (sink_jobs.size() == 1 && sink_beat < RESULT_BEATS - 8);
    $display("%t  rst_n low for %0d clk cycles", $realtime, length);
    #(length * clk_period);
    rst_n = 1'b1;
    core_reset_rise_time = $realtime;
    core_reset_active = 1'b0;
    core_reset_pulses = core_reset_pulses + 1;
  endtask

  // Judge op_ready against a START taken once CORE_RESET may have cleared
  // A START taken earlier is one that the core reset cancels, so op_ready must stay low until this one.
  function automatic void note_start_taken();
    if (!ready_low_expected || core_reset_active || access_setup_edge < core_reset_rise_time + 32.0 * clk_period) begin
      return;
    end
    if (first_ready_after_reset >= 0 && first_ready_after_reset < access_setup_edge) begin
      report($sformatf("op_ready rose at %0.2f ns after rst_n, before the START of %0.2f ns, the first that the core may take",
                       first_ready_after_reset - core_reset_rise_time, access_setup_edge - core_reset_rise_time));
      start_rule_broken = 1'b1;
    end
    ready_low_expected = 1'b0;
  endfunction

  // Keep an asynchronous reset edge away from both clock edges
  task automatic avoid_clock_edges();
    real clk_offset;
    real pclk_offset;
    for (int tries = 0; tries < 4; tries++) begin
      clk_offset = $realtime / clk_period - $floor($realtime / clk_period) - 0.5;
      pclk_offset = $realtime - pclk_rise_time;
      if ((clk_offset > -0.03 && clk_offset < 0.03) || (pclk_offset < 0.03) ||
          (pclk_offset > pclk_period - 0.03 && pclk_offset < pclk_period + 0.03)) begin
        #(0.07);
      end
    end
  endtask

  // Move pclk against clk by stretching one low phase
  task automatic shift_pclk_phase();
    pclk_stretch = 0.05 + 0.9 * random_fraction();
    pclk_wait(2);
  endtask

  // Bring both resets up and wait for the core to leave reset
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_fall_time = $realtime;
    pclk_wait(10);
    #(0.3 + 2.5 * random_fraction());
    if ((random_word() & 1) != 0) begin
      rst_n = 1'b1;
      #(0.2 + 3.0 * random_fraction());
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      #(0.2 + 3.0 * random_fraction());
      rst_n = 1'b1;
    end
    apb_reset_rise_time = $realtime;
    pclk_wait(3);
    wait_core_reset_clear();
    read_check(ADDR_STATUS, 32'h0, "STATUS after both resets");
    $display("%t  resets released", $realtime);
  endtask

  // Assert presetn and run one access in the first cycles after it
  // Bit 0 of the variant makes the access a write of K instead of a read of SCALE, and bit 1
  // raises psel and penable while presetn is still low.
  task automatic apb_reset_with_access(int length, int variant);
    bit write;
    bit early;
    real fall;
    logic [31:0] data;
    write = variant[0];
    early = variant[1];
    #(0.2 + 3.4 * random_fraction());
    avoid_clock_edges();
    presetn = 1'b0;
    fall = $realtime;
    apb_reset_fall_time = fall;
    $display("%t  presetn low for %0d pclk cycles, first access %s%s", $realtime, length,
             pick(write, "writes K", "reads SCALE"), pick(early, ", already selected during the reset", ""));
    if (early) begin
      pclk_wait(2);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = write ? ADDR_K : ADDR_SCALE;
      apb_pwdata = 32'h0000_0550;
      pclk_wait(1);
      apb_penable = 1'b1;
    end
    #(fall + length * pclk_period - $realtime);
    avoid_clock_edges();
    presetn = 1'b1;
    apb_reset_rise_time = $realtime;
    apb_rise_edge = pclk_edges;
    apb_reset_pulses = apb_reset_pulses + 1;

    // Begin the access in the first pclk cycle after presetn rises
    pclk_wait(1);
    if (!early) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = write ? ADDR_K : ADDR_SCALE;
      apb_pwdata = 32'h0000_0550;
    end
    pclk_wait(1);
    apb_penable = 1'b1;
    if (apb_pready) begin
      report("apb_pready high while the internal APB reset lasts");
    end

    // Expect apb_pready one cycle after the first cycle out of reset
    pclk_wait(1);
    if (!apb_pready) begin
      report("apb_pready not high in the third pclk cycle after presetn rose");
      for (int extra = 0; extra < 4 && !apb_pready; extra++) begin
        pclk_wait(1);
      end
    end
    data = apb_prdata;
    if (apb_pslverr) begin
      report("first access after presetn ended with apb_pslverr");
    end
    if (!write && data !== SCALE_RESET) begin
      report($sformatf("first read after presetn returned %h, expected SCALE's reset value %h", data, SCALE_RESET));
    end
    pclk_wait(1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Check the APB registers after presetn alone
  task automatic check_registers_after_apb_reset(bit k_written);
    logic [31:0] status;
    read_check(ADDR_K, k_written ? 32'h0000_0550 : 32'h0, "K after presetn");
    read_check(ADDR_SCALE, SCALE_RESET, "SCALE after presetn");
    read_check(ADDR_CONTROL, 32'h0, "CONTROL after presetn");
    read_check(ADDR_ID, ID_VALUE, "ID after presetn");
    apb_read(ADDR_STATUS, status);
    if ((status & ~(STATUS_BUSY | STATUS_NONFINITE)) != 0) begin
      report($sformatf("STATUS reads %h after presetn, expected only BUSY at most", status));
    end
    check_nonfinite(status, "STATUS after presetn");
    check_jobs_register();
  endtask

  // Run the sustained workload with op_valid and res_ready held high
  task automatic test_workload();
    longint job_cycles;
    longint operand_span;
    longint first_result_span;
    start_up();
    queue_job(CASE_WORKLOAD);
    start_job(CASE_WORKLOAD);
    $display("%t  started workload", $realtime);
    wait_jobs_done(20000.0);
    job_cycles = last_result_cycle - first_operand_cycle + 1;
    operand_span = last_operand_cycle - first_operand_cycle + 1;
    first_result_span = first_result_cycle - first_operand_cycle + 1;
    $display("%t  first beat in cycle %0d, last beat in cycle %0d, first result in cycle %0d, last result in cycle %0d",
             $realtime, first_operand_cycle, last_operand_cycle, first_result_cycle, last_result_cycle);
    $display("FIGURE job_cycles %0d", job_cycles);
    if (job_cycles > longint'(JOB_CYCLE_BOUND)) begin
      report($sformatf("job took %0d cycles, bound %0d", job_cycles, JOB_CYCLE_BOUND));
    end
    if (operand_span != longint'(case_beats[CASE_WORKLOAD])) begin
      report($sformatf("%0d beats took %0d cycles with op_valid held high", case_beats[CASE_WORKLOAD], operand_span));
    end

    // Hold the drain to the cycle budget
    // An early drain start still gives correct results, so only its timing shows it.
    if (first_result_span != longint'(FIRST_RESULT_CYCLE)) begin
      report($sformatf("first result transferred in cycle %0d of the job, the cycle budget gives %0d",
                       first_result_span, FIRST_RESULT_CYCLE));
    end
    if (last_result_cycle - first_result_cycle + 1 != longint'(RESULT_BEATS)) begin
      report($sformatf("%0d result beats took %0d cycles with res_ready held high", RESULT_BEATS,
                       last_result_cycle - first_result_cycle + 1));
    end
    check_quiet(32'h0);
  endtask

  // Stall 1 to 20 cycles before every operand beat and every other result beat
  task automatic test_stalls();
    int list [$];
    stall_phase = 10 * (seed - 1);
    start_up();
    source_stall_mode = 1'b1;
    sink_stall_mode = 1'b1;
    list = '{CASE_SMALL_A, CASE_SMALL_C, CASE_SMALL_A, CASE_SMALL_B, CASE_SMALL_A,
             CASE_SMALL_C, CASE_SMALL_A, CASE_SMALL_B, CASE_SMALL_A, CASE_SMALL_C};
    run_jobs(list, 60000.0);
    source_stall_mode = 1'b0;
    sink_stall_mode = 1'b0;
  endtask

  // Run the special-value cases
  task automatic test_special();
    int list [$];
    start_up();
    list = '{CASE_SPECIAL, CASE_FLUSH, CASE_OVERFLOW, CASE_SCALE_NAN, CASE_SCALE_INF, CASE_SCALE_ZERO,
             CASE_ZERO_POSITIVE, CASE_ZERO_NEGATIVE, CASE_CANCEL, CASE_ALIGN};
    run_jobs(list, 20000.0);
    sink_random_percent = 30;
    run_jobs(list, 40000.0);
    sink_random_percent = 0;
  endtask

  // Run back-to-back jobs and the requests that meet PENDING
  task automatic test_back_to_back();
    localparam int STREAM_JOBS = 4;
    int list [$];
    int first;
    logic [31:0] data;
    start_up();

    // Read STATUS in the first access after each START
    list = '{CASE_SMALL_B, CASE_SMALL_A, CASE_SMALL_C, CASE_SMALL_A, CASE_SMALL_B};
    foreach (list[index]) begin
      queue_job(list[index]);
    end
    foreach (list[index]) begin
      wait_pending_clear();
      start_job(list[index]);
      read_check(ADDR_STATUS, STATUS_BUSY | STATUS_PENDING, "STATUS in the first access after START");
    end
    wait_jobs_done(10000.0);
    check_quiet(32'h0);

    // Hold a job mid-stream so that a third START stays pending
    queue_job(CASE_SMALL_A);
    queue_job(CASE_SMALL_C);
    queue_job(CASE_SMALL_B);
    start_job(CASE_SMALL_A);
    while (source_beat < 5) begin
      pclk_wait(1);
    end
    source_enabled = 1'b0;
    $display("%t  operand source held at beat %0d of small_a", $realtime, source_beat);
    wait_pending_clear();
    start_job(CASE_SMALL_C);
    wait_pending_clear();
    start_job(CASE_SMALL_B);
    pclk_wait(20);
    read_check(ADDR_STATUS, STATUS_BUSY | STATUS_PENDING, "STATUS with a running, a waiting and a pending job");

    // Refuse descriptor writes and START while PENDING
    write_refused(ADDR_K, 32'h0000_0020, "K while PENDING");
    write_refused(ADDR_SCALE, 32'h4000_0000, "SCALE while PENDING");
    write_refused(ADDR_CONTROL, 32'h1, "START while PENDING");
    apb_write(ADDR_CONTROL, 32'h0);
    read_check(ADDR_K, case_k[CASE_SMALL_B], "K after refused writes");
    read_check(ADDR_SCALE, case_scale[CASE_SMALL_B], "SCALE after refused writes");
    read_check(ADDR_STATUS, STATUS_BUSY | STATUS_PENDING, "STATUS after refused writes");
    source_enabled = 1'b1;

    // Change K and SCALE once PENDING clears, while the jobs still run
    wait_pending_clear();
    apb_write(ADDR_K, 32'h0000_1000);
    apb_write(ADDR_SCALE, 32'hC040_0000);
    read_check(ADDR_K, 32'h0000_1000, "K written while a job runs");
    wait_jobs_done(10000.0);
    check_quiet(32'h0);
    read_check(ADDR_JOBS, 32'd8, "JOBS after eight jobs");

    // Time a stream of K = 4,096 jobs, each START taken while the job before it runs
    first = completion_cycles.size();
    source_gap_cycles = 0;
    repeat (STREAM_JOBS) begin
      queue_job(CASE_WORKLOAD);
    end
    start_job(CASE_WORKLOAD);
    repeat (STREAM_JOBS - 1) begin
      wait_pending_clear();
      start_job(CASE_WORKLOAD);
    end
    $display("%t  %0d workload jobs started back to back", $realtime, STREAM_JOBS);
    wait_jobs_done(20000.0);
    for (int index = first + 1; index < completion_cycles.size(); index++) begin
      $display("%t  stream period: %0d cycles between last result beats of jobs %0d and %0d", $realtime,
               completion_cycles[index] - completion_cycles[index - 1], index - 1, index);
    end
  endtask

  // Check the APB registers
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] expected;
    logic [7:0] address;
    bit error;
    int waits;
    start_up();

    // Reset values
    read_check(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    read_check(ADDR_STATUS, 32'h0, "STATUS reset value");
    read_check(ADDR_K, 32'h0, "K reset value");
    read_check(ADDR_SCALE, SCALE_RESET, "SCALE reset value");
    read_check(ADDR_JOBS, 32'h0, "JOBS reset value");
    read_check(ADDR_ID, ID_VALUE, "ID");

    // Read and write K and SCALE
    apb_write(ADDR_K, 32'hFFFF_FFFF);
    read_check(ADDR_K, 32'h0000_FFF0, "K after writing all ones");
    apb_write(ADDR_K, 32'hA5A5_A5A5);
    read_check(ADDR_K, 32'h0000_A5A0, "K after writing A5A5A5A5");
    apb_write(ADDR_K | 8'h03, 32'h0000_5A5F);
    read_check(ADDR_K | 8'h02, 32'h0000_5A50, "K through an address with bits 1:0 set");
    apb_write(ADDR_SCALE, 32'hFFFF_FFFF);
    read_check(ADDR_SCALE, 32'hFFFF_FFFF, "SCALE after writing all ones");
    apb_write(ADDR_SCALE, 32'h0000_0000);
    read_check(ADDR_SCALE, 32'h0000_0000, "SCALE after writing zero");
    apb_write(ADDR_SCALE | 8'h01, 32'h1234_5678);
    read_check(ADDR_SCALE | 8'h03, 32'h1234_5678, "SCALE through an address with bits 1:0 set");

    // Read every address
    for (int word = 0; word < 64; word++) begin
      address = 8'(4 * word + random_range(0, 3));
      case (address[7:2])
        6'h00: expected = 32'h0;
        6'h01: expected = 32'h0;
        6'h02: expected = 32'h0000_5A50;
        6'h03: expected = 32'h1234_5678;
        6'h04: expected = 32'h0;
        6'h05: expected = ID_VALUE;
        default: expected = 32'h0;
      endcase
      apb_access(1'b0, address, random_word(), 4, data, error, waits);
      if (waits != 0) begin
        report($sformatf("read of %02h took %0d cycles more than two", address, waits));
      end
      if (data !== expected) begin
        report($sformatf("read of %02h returned %h, expected %h", address, data, expected));
      end
      if (error != (address[7:2] > 6'h05)) begin
        report($sformatf("read of %02h: apb_pslverr %0d", address, error));
      end
    end

    // Write every address that takes no write, then check nothing changed
    write_refused(ADDR_JOBS, 32'h0000_1234, "JOBS is read-only");
    write_refused(ADDR_ID, 32'h0000_0000, "ID is read-only");
    for (int word = 6; word < 64; word++) begin
      write_refused(8'(4 * word + random_range(0, 3)), random_word(), "unmapped address");
    end
    read_check(ADDR_JOBS, 32'h0, "JOBS after refused writes");
    read_check(ADDR_ID, ID_VALUE, "ID after refused writes");
    read_check(ADDR_K, 32'h0000_5A50, "K after refused writes");
    read_check(ADDR_SCALE, 32'h1234_5678, "SCALE after refused writes");
    read_check(ADDR_STATUS, 32'h0, "STATUS after refused writes");

    // CONTROL and STATUS writes that change nothing
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_check(ADDR_CONTROL, 32'h0, "CONTROL after writing START low");
    read_check(ADDR_STATUS, 32'h0, "STATUS after writing START low");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS, 32'h0, "STATUS after writing all ones");

    // START with K at zero
    apb_write(ADDR_K, 32'h0000_000F);
    read_check(ADDR_K, 32'h0, "K after writing 0000000F");
    write_refused(ADDR_CONTROL, 32'h1, "START with K at 0");
    read_check(ADDR_STATUS, 32'h0, "STATUS after a refused START");
    pclk_wait(40);
    if (op_ready) begin
      report("op_ready high after a refused START");
    end

    // Count jobs
    queue_job(CASE_SMALL_C);
    start_job(CASE_SMALL_C);
    read_check(ADDR_K, case_k[CASE_SMALL_C], "K after START");
    read_check(ADDR_SCALE, case_scale[CASE_SMALL_C], "SCALE after START");
    wait_jobs_done(5000.0);
    check_quiet(32'h0);
    read_check(ADDR_JOBS, 32'd1, "JOBS after one job");
  endtask

  // Offer beats in the two cycles after op_ready falls, and after them
  task automatic test_window();
    int first;
    int second;
    int window_count;
    source_garbage = 1'b1;
    start_up();
    for (int iteration = 0; iteration < 8; iteration++) begin
      source_gap_cycles = iteration % 4;
      first = (iteration % 2 == 0) ? CASE_SMALL_A : CASE_SMALL_C;
      second = (iteration % 3 == 0) ? CASE_SMALL_A : CASE_SMALL_C;
      window_count = window_transfers;
      queue_job(first);
      queue_job(second);
      start_job(first);
      if (iteration < 4) begin
        wait_pending_clear();
        start_job(second);
      end else begin
        while (sink_jobs.size() > 1) begin
          pclk_wait(1);
        end
        pclk_wait(10);
        start_job(second);
      end
      wait_jobs_done(5000.0);
      $display("%t  %s then %s, %0d idle cycles after the last beat, START %s: %0d beats transferred in the window",
               $realtime, case_name[first], case_name[second], source_gap_cycles,
               pick(iteration < 4, "early", "after the drain"), window_transfers - window_count);
    end
    if (window_transfers == 0) begin
      report("no beat was transferred in the cycles after op_ready fell, so the window was not exercised");
    end
    check_quiet(32'h0);
    source_garbage = 1'b0;
  endtask

  // Poll STATUS through a core reset and try a START while CORE_RESET is high
  task automatic follow_core_reset(bit expect_aborted);
    logic [31:0] status;
    bit seen;
    bit refused_tested;
    int reads;
    seen = 1'b0;
    refused_tested = 1'b0;
    reads = 0;
    while (reads < 300) begin
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
      if ((status & STATUS_CORE_RESET) != 0) begin
        seen = 1'b1;
        if (!refused_tested && (core_reset_active || $realtime - core_reset_rise_time < 24.0)) begin
          write_refused(ADDR_CONTROL, 32'h1, "START while CORE_RESET");
          refused_tested = 1'b1;
        end
      end else if (seen && !core_reset_active) begin
        break;
      end
    end
    $display("%t  CORE_RESET %s, START %s while it was high", $realtime, pick(seen, "seen and cleared", "not seen"),
             pick(refused_tested, "tried", "not tried"));
    if (seen && !refused_tested) begin
      report("CORE_RESET read high too late to try a START against it");
    end
    if (!seen) begin
      report("CORE_RESET never read high after rst_n");
    end else if ((status & STATUS_CORE_RESET) != 0) begin
      report("CORE_RESET did not clear after rst_n");
    end
    pclk_wait(4);
    if (expect_aborted) begin
      read_check(ADDR_STATUS, STATUS_ABORTED, "STATUS after rst_n cancelled work");
    end else begin
      apb_read(ADDR_STATUS, status);
      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
        report($sformatf("STATUS reads %h after rst_n, expected nothing but ABORTED", status));
      end
      check_nonfinite(status, "STATUS after rst_n");
    end

    // Clear ABORTED, which only a one in bit 2 does
    apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    if (expect_aborted) begin
      read_check(ADDR_STATUS, STATUS_ABORTED, "STATUS after writing zero to ABORTED");
    end
    apb_write(ADDR_STATUS, STATUS_ABORTED);
    read_check(ADDR_STATUS, 32'h0, "STATUS after clearing ABORTED");
    check_jobs_register();
  endtask

  // Fork a core reset at a random cycle, optionally inside a stall
  task automatic core_reset_after(int delay_cycles, int kind, int length);
    repeat (delay_cycles) @(posedge clk);
    #(DRIVE_DELAY);
    for (int tries = 0; tries < 20000; tries++) begin
      if (kind == 0 || (kind == 1 && source_stall > 0 && ready_now) || (kind == 2 && held_valid)) begin
        break;
      end
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    $display("%t  rst_n falls %s", $realtime,
             pick(kind == 1, "during an operand stall", pick(kind == 2, "during a result stall", "at a random cycle")));
    pulse_core_reset(length);
  endtask

  // Assert rst_n alone in mid-traffic and across the START exchange
  task automatic test_core_reset();
    int length;
    int kind;
    real offset;
    int job;
    start_up();

    // Reset in mid-traffic with a running, a waiting and a pending job
    for (int iteration = 0; iteration < 6; iteration++) begin
      shift_pclk_phase();
      kind = iteration % 3;
      source_stall_mode = kind == 1;
      sink_stall_mode = kind == 2;
      length = (iteration % 2 == 0) ? 8 : random_range(9, 24);
      queue_job(CASE_SMALL_B);
      queue_job(CASE_SMALL_A);
      queue_job(CASE_SMALL_C);
      after_reset_jobs.push_back(CASE_SMALL_C);
      start_job(CASE_SMALL_B);
      wait_pending_clear();
      start_job(CASE_SMALL_A);
      wait_pending_clear();
      start_job(CASE_SMALL_C);
      fork
        core_reset_after(random_range(0, 500), kind, length);
      join_none
      while (!core_reset_active) begin
        pclk_wait(1);
      end
      follow_core_reset(core_reset_in_flight);
      source_stall_mode = 1'b0;
      sink_stall_mode = 1'b0;

      // Run the next job from beat 0
      start_job(CASE_SMALL_C);
      wait_jobs_done(5000.0);
      check_quiet(32'h0);
    end

    // Sweep rst_n across the START exchange
    for (int point = 0; point < 16; point++) begin
      shift_pclk_phase();
      job = (point % 2 == 0) ? CASE_SMALL_C : CASE_SMALL_A;
      offset = -2.0 + 1.75 * point + 1.75 * random_fraction();
      queue_job(job);
      after_reset_jobs.push_back(CASE_SMALL_C);
      program_job(job);
      fork
        begin
          #(pclk_period - DRIVE_DELAY + offset);
          avoid_clock_edges();
          rst_n = 1'b0;
          core_reset_active = 1'b1;
          core_reset_fall_time = $realtime;
          core_reset_falls.push_back($realtime);
          #(8 * clk_period);
          rst_n = 1'b1;
          core_reset_rise_time = $realtime;
          core_reset_active = 1'b0;
        end
      join_none
      apb_write(ADDR_CONTROL, 32'h1);
      $display("%t  rst_n for 8 cycles at %0.2f ns after the START of %s", $realtime, offset, case_name[job]);
      follow_core_reset(1'b1);
      start_job(CASE_SMALL_C);
      wait_jobs_done(5000.0);
      check_quiet(32'h0);
    end
  endtask

  // Assert presetn alone in mid-traffic, with an access in the first cycles after it
  task automatic test_apb_reset();
    int variant;
    int length;
    start_up();
    for (int iteration = 0; iteration < 8; iteration++) begin
      shift_pclk_phase();
      variant = iteration % 4;
      length = (iteration % 2 == 0) ? 8 : random_range(9, 16);
      queue_job(CASE_SMALL_B);
      queue_job(CASE_SMALL_A);
      start_job(CASE_SMALL_B);
      wait_pending_clear();
      start_job(CASE_SMALL_A);
      wait_pending_clear();
      apb_write(ADDR_K, 32'h0000_0330);
      apb_write(ADDR_SCALE, 32'h4049_0FDB);
      pclk_wait(random_range(0, 80));
      $display("%t  %0d result jobs in flight", $realtime, sink_jobs.size());
      apb_reset_with_access(length, variant);
      check_registers_after_apb_reset(variant[0]);
      wait_jobs_done(5000.0);
      check_quiet(32'h0);
    end
  endtask

  // Assert both resets together
  task automatic test_both_reset();
    int variant;
    int core_length;
    int apb_length;
    logic [31:0] status;
    start_up();
    for (int iteration = 0; iteration < 6; iteration++) begin
      shift_pclk_phase();
      variant = random_range(0, 3);
      core_length = (iteration % 2 == 0) ? 8 : random_range(9, 40);
      apb_length = (iteration % 2 == 0) ? 8 : random_range(9, 12);
      queue_job(CASE_SMALL_B);
      queue_job(CASE_SMALL_A);
      queue_job(CASE_SMALL_C);
      after_reset_jobs.push_back(CASE_SMALL_C);
      start_job(CASE_SMALL_B);
      wait_pending_clear();
      start_job(CASE_SMALL_A);
      wait_pending_clear();
      start_job(CASE_SMALL_C);
      pclk_wait(random_range(0, 150));
      fork
        begin
          #(10.0 * random_fraction());
          pulse_core_reset(core_length);
        end
      join_none
      apb_reset_with_access(apb_length, variant);
      while (core_reset_active) begin
        pclk_wait(1);
      end
      wait_core_reset_clear();
      pclk_wait(4);
      apb_read(ADDR_STATUS, status);
      $display("%t  STATUS %h after both resets", $realtime, status);
      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
        report($sformatf("STATUS reads %h after both resets, expected nothing but ABORTED", status));
      end
      check_nonfinite(status, "STATUS after both resets");
      apb_write(ADDR_STATUS, STATUS_ABORTED);
      check_registers_after_apb_reset(variant[0]);
      start_job(CASE_SMALL_C);
      wait_jobs_done(5000.0);
      check_quiet(32'h0);
    end
  endtask

  // Sweep presetn across the START exchange
  task automatic test_start_sweep();
    int job;
    real offset;
    bit error;
    int waits;
    bit accepted;
    bit ran;
    int ran_count;
    int lost_count;
    int refused_count;
    int pulses;
    logic [31:0] data;
    ran_count = 0;
    lost_count = 0;
    refused_count = 0;
    start_up();
    for (int point = 0; point < 32; point++) begin
      shift_pclk_phase();
      job = (point % 2 == 0) ? CASE_SMALL_C : CASE_SMALL_A;
      offset = -11.8 + 1.25 * point + 1.25 * random_fraction();
      queue_job(job);
      pulses = apb_reset_pulses;

      // Assert presetn at the offset from the START's setup edge, five edges ahead
      fork
        begin
          #(5 * pclk_period - DRIVE_DELAY + offset);
          avoid_clock_edges();
          presetn = 1'b0;
          apb_reset_fall_time = $realtime;
          #(8 * pclk_period);
          presetn = 1'b1;
          apb_reset_rise_time = $realtime;
          apb_rise_edge = pclk_edges;
          apb_reset_pulses = apb_reset_pulses + 1;
        end
      join_none
      program_job(job);
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 20, data, error, waits);
      accepted = !error;
      if (waits != 0) begin
        if (pclk_edges != apb_rise_edge + 4) begin
          report($sformatf("START held through presetn ended %0d pclk edges after presetn rose, expected 3",
                           int'(pclk_edges) - int'(apb_rise_edge) - 1));
        end
        if (accepted) begin
          report("START held through presetn was accepted although K reads 0 after the reset");
        end
      end
      while (apb_reset_pulses == pulses) begin
        pclk_wait(1);
      end
      pclk_wait(50);

      // Decide from the operand port whether the core took the job
      ran = source_beat != 0 || source_jobs.size() == 0;
      $display("%t  presetn at %0.2f ns after the START of %s: START %s, job %s", $realtime, offset, case_name[job],
               pick(accepted, "accepted", "refused"), pick(ran, "runs", "lost"));
      if (ran && !accepted) begin
        report("a job runs after its START was refused");
      end
      if (ran) begin
        ran_count = ran_count + 1;
        wait_jobs_done(5000.0);
        check_quiet(32'h0);
      end else begin
        if (accepted) begin
          lost_count = lost_count + 1;
          jobs_started = jobs_started - 1;
        end else begin
          refused_count = refused_count + 1;
        end
        read_check(ADDR_STATUS, 32'h0, "STATUS after a START lost to presetn");
        read_check(ADDR_K, 32'h0, "K after presetn");
        check_jobs_register();
        start_job(job);
        wait_jobs_done(5000.0);
        check_quiet(32'h0);
      end
    end
    $display("%t  START sweep: %0d jobs ran, %0d lost, %0d STARTs refused after the reset", $realtime,
             ran_count, lost_count, refused_count);
  endtask

  // Register model of the random accesses
  logic [31:0] model_k = 32'h0;
  logic [31:0] model_scale = SCALE_RESET;
  logic [15:0] model_jobs_floor = 16'h0;
  int apb_reset_falls = 0;

  // Hold presetn low for a number of pclk cycles from now
  task automatic hold_apb_reset(int length);
    presetn = 1'b0;
    apb_reset_fall_time = $realtime;
    apb_reset_falls = apb_reset_falls + 1;
    $display("%t  presetn low for %0d pclk cycles", $realtime, length);
    #(length * pclk_period);
    avoid_clock_edges();
    presetn = 1'b1;
    apb_reset_rise_time = $realtime;
    apb_rise_edge = pclk_edges;
    apb_reset_pulses = apb_reset_pulses + 1;
  endtask

  // Give the extra cycles of an access begun after pclk edge start_edge
  // The internal APB reset samples low up to the second edge after presetn rises, so the
  // access phase that follows it is taken as the setup cycle.
  function automatic int waits_after_apb_reset(int unsigned start_edge);
    int unsigned ready_edge;
    ready_edge = start_edge + 1;
    if (apb_reset_pulses != 0 && ready_edge < apb_rise_edge + 3) begin
      ready_edge = apb_rise_edge + 3;
    end
    return int'(ready_edge - start_edge - 1);
  endfunction

  // Run one random access and check it against the register model
  // An access that presetn catches completes after the reset, so it is judged against the reset values.
  task automatic random_access(input int wait_limit, input bit pending_possible);
    int choice;
    int falls;
    int waits;
    int unsigned start_edge;
    bit write;
    bit error;
    bit caught;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    choice = random_range(0, 9);
    value = random_word();
    write = choice >= 7;
    case (choice)
      0: address = ADDR_K;
      1: address = ADDR_SCALE;
      2: address = ADDR_ID;
      3: address = ADDR_JOBS;
      4: address = ADDR_STATUS;
      5: address = ADDR_CONTROL;
      6: address = 8'(4 * random_range(6, 63));
      7: begin
        address = ADDR_K;
        value[4] = 1'b1;
      end
      8: address = ADDR_SCALE;
      default: begin
        address = ADDR_CONTROL;
        value[0] = 1'b0;
      end
    endcase
    falls = apb_reset_falls;
    start_edge = pclk_edges;
    apb_access(write, address, value, wait_limit, data, error, waits);
    caught = waits != 0;
    if (caught) begin
      if (apb_reset_falls == falls) begin
        report($sformatf("access to %02h took %0d cycles more than two without presetn", address, waits));
      end else if (waits != waits_after_apb_reset(start_edge)) begin
        report($sformatf("access to %02h held by presetn ended %0d cycles late, expected %0d", address, waits,
                         waits_after_apb_reset(start_edge)));
      end
      model_k = 32'h0;
      model_scale = SCALE_RESET;
      model_jobs_floor = 16'h0;
    end

    // Judge the response
    case (choice)
      0: if (data !== model_k) report($sformatf("K reads %h, expected %h", data, model_k));
      1: if (data !== model_scale) report($sformatf("SCALE reads %h, expected %h", data, model_scale));
      2: if (data !== ID_VALUE) report($sformatf("ID reads %h", data));
      3: begin
        if (data[31:16] != 0 || data[15:0] < model_jobs_floor) begin
          report($sformatf("JOBS reads %h after %h", data, model_jobs_floor));
        end
        model_jobs_floor = data[15:0];
      end
      4: begin
        if (data[31:5] != 0 || (data[1] && !data[0])) report($sformatf("STATUS reads %h", data));
        check_nonfinite(data, "random STATUS read");
      end
      5: if (data !== 32'h0) report($sformatf("CONTROL reads %h", data));
      6: if (data !== 32'h0 || !error) report($sformatf("read of unmapped %02h returned %h, apb_pslverr %0d", address, data, error));
      7: if (!error) model_k = {16'h0, value[15:4], 4'h0};
      8: if (!error) model_scale = value;
      default: ;
    endcase
    if (choice <= 5 && error) begin
      report($sformatf("read of %02h ended with apb_pslverr", address));
    end
    if (choice >= 7 && error && (choice == 9 || !pending_possible)) begin
      report($sformatf("write of %h to %02h refused", value, address));
    end

    // Expect the reset values once presetn has fallen
    if (!caught && apb_reset_falls != falls) begin
      model_k = 32'h0;
      model_scale = SCALE_RESET;
      model_jobs_floor = 16'h0;
    end
  endtask

  // Write a register until it is taken, while a cancelled START may still hold PENDING
  task automatic write_until_taken(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int waits;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b1, address, value, 4, unused, error, waits);
      tries = tries + 1;
    end while (error && tries < 20);
    if (error) begin
      report($sformatf("write of %h to %02h refused %0d times after rst_n", value, address, tries));
    end
  endtask

  // Offer the next job's first beat from the first clk cycle after rst_n rises, or after the internal reset ends
  task automatic restart_source(int job, bit after_internal, int flushes);
    @(posedge clk);
    if (after_internal) begin
      repeat (CORE_RESET_DEPTH - 1) @(posedge clk);
    end
    #(DRIVE_DELAY / 2.0);
    if (core_reset_flushes == flushes) begin
      report("rst_n rose before the bench saw the core reset take hold");
    end
    queue_job(job);
    $display("%t  first beat of %s offered in the first clk cycle after %s", $realtime, case_name[job],
             pick(after_internal, "the internal core reset", "rst_n rose"));
  endtask

  // Reset both sides after a point that broke the START rule, so that the run goes on from a clean state
  task automatic recover_both_sides();
    $display("%t  the core took a START that its reset had to cancel: resetting both sides to go on", $realtime);
    fork
      pulse_core_reset(16);
    join_none
    hold_apb_reset(10);
    while (core_reset_active) begin
      pclk_wait(1);
    end
    pclk_wait(3);
    wait_core_reset_clear();
    apb_write(ADDR_STATUS, STATUS_ABORTED);
    read_check(ADDR_STATUS, 32'h0, "STATUS after resetting both sides");
    start_rule_broken = 1'b0;
  endtask

  // Try START from the first pclk cycle after rst_n rises until the core takes one
  // A START taken before the pclk side can see the core reset is cancelled by it, so only a
  // START taken in the window where CORE_RESET must read high breaks the rule.
  task automatic start_after_core_reset(input int job, output bit early_cancelled);
    logic [31:0] unused;
    bit error;
    int waits;
    int attempts;
    bit taken;
    real visible_from;
    real allowed_from;
    real due_by;
    real edge_time;
    visible_from = core_reset_fall_time + (CORE_RESET_DEPTH + 2) * clk_period + 3.0 * pclk_period;
    allowed_from = core_reset_rise_time + 32.0 * clk_period;
    due_by = core_reset_rise_time + (32 + CORE_RESET_DEPTH) * clk_period + 5.0 * pclk_period;
    early_cancelled = 1'b0;
    if (due_by < $realtime - DRIVE_DELAY + pclk_period) begin
      due_by = $realtime - DRIVE_DELAY + pclk_period;
    end

    // START in the first pclk cycle after the pin rises
    apb_access(1'b1, ADDR_CONTROL, 32'h1, 4, unused, error, waits);
    edge_time = access_setup_edge;
    taken = !error && edge_time >= allowed_from;
    if (!error && !taken) begin
      jobs_started = jobs_started - 1;
      early_cancelled = 1'b1;
      if (edge_time >= visible_from) begin
        report($sformatf("START %0.2f ns after rst_n rose was taken while CORE_RESET must read high",
                         edge_time - core_reset_rise_time));
        start_rule_broken = 1'b1;
      end
    end
    $display("%t  START %0.2f ns after rst_n rose: %s", $realtime, edge_time - core_reset_rise_time,
             pick(error, "refused", pick(taken, "taken", "taken before CORE_RESET could show, so the reset must cancel it")));

    // Program the job and START until one is taken
    attempts = 1;
    if (!taken) begin
      write_until_taken(ADDR_K, case_k[job]);
      write_until_taken(ADDR_SCALE, case_scale[job]);
      if (due_by < $realtime - DRIVE_DELAY + pclk_period) begin
        due_by = $realtime - DRIVE_DELAY + pclk_period;
      end
    end
    while (!taken && attempts < 40) begin
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 4, unused, error, waits);
      edge_time = access_setup_edge;
      attempts = attempts + 1;
      if (!error && edge_time < allowed_from) begin
        report($sformatf("START %0.2f ns after rst_n rose was taken while CORE_RESET must read high",
                         edge_time - core_reset_rise_time));
        jobs_started = jobs_started - 1;
        start_rule_broken = 1'b1;
      end else if (!error) begin
        taken = 1'b1;
      end
    end
    if (!taken) begin
      report($sformatf("no START taken in %0d tries after rst_n", attempts));
    end else if (edge_time > due_by) begin
      report($sformatf("first START taken %0.2f ns after rst_n rose, expected by %0.2f ns", edge_time - core_reset_rise_time,
                       due_by - core_reset_rise_time));
    end
    $display("%t  START of %s taken %0.2f ns after rst_n rose, attempt %0d", $realtime, case_name[job],
             edge_time - core_reset_rise_time, attempts);
  endtask

  // Wait for the traffic of the given kind, pulse rst_n, and restart the source right after it
  task automatic core_reset_in_traffic(int kind, int length, int job, bit after_internal);
    bit streaming;
    bit draining;
    bit found;
    int flushes;
    repeat (random_range(20, 200)) @(posedge clk);
    #(DRIVE_DELAY);
    found = 1'b0;
    for (int tries = 0; tries < 20000 && !found; tries++) begin
      streaming = source_jobs.size() != 0 && source_beat != 0 && ready_now;
      draining = sink_jobs.size() != 0 && sink_beat != 0 && res_valid;
      found = (kind == 0) ? (streaming && draining) : ((kind == 1) ? streaming : draining);
      if (!found) begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
    end
    if (!found) begin
      report($sformatf("no cycle with traffic of kind %0d for the core reset", kind));
    end
    $display("%t  rst_n falls with %s, beat %0d of the operand job, result %0d, APB accesses running", $realtime,
             pick(kind == 0, "operands streaming and results draining", pick(kind == 1, "operands streaming", "results draining")),
             source_beat, sink_beat);
    source_stall_mode = 1'b0;
    flushes = core_reset_flushes;
    pulse_core_reset(length);
    restart_source(job, after_internal, flushes);
  endtask

  // Assert each reset alone in mid-traffic with APB accesses in flight, and access each side right after it
  task automatic test_reset_traffic();
    int kind;
    int length;
    int pulses;
    int count;
    int waits;
    int unsigned start_edge;
    bit after_internal;
    bit early;
    bit found;
    bit error;
    logic [31:0] data;
    check_ready_after_reset = 1'b1;
    start_up();

    // rst_n alone
    for (int iteration = 0; iteration < 6; iteration++) begin
      shift_pclk_phase();
      kind = iteration % 3;
      length = (iteration % 2 == 0) ? 8 : random_range(9, 24);
      after_internal = iteration % 4 >= 2;
      source_stall_mode = kind == 1;
      sink_random_percent = (kind == 1) ? 0 : 40;
      queue_job(CASE_SMALL_B);
      queue_job(CASE_SMALL_A);
      queue_job(CASE_SMALL_C);
      start_job(CASE_SMALL_B);
      wait_pending_clear();
      start_job(CASE_SMALL_A);
      wait_pending_clear();
      start_job(CASE_SMALL_C);
      model_k = case_k[CASE_SMALL_C];
      model_scale = case_scale[CASE_SMALL_C];
      apb_read(ADDR_JOBS, data);
      model_jobs_floor = data[15:0];
      pulses = core_reset_pulses;
      fork
        core_reset_in_traffic(kind, length, CASE_SMALL_C, after_internal);
      join_none

      // Keep accesses running until the pin rises, with none across the rise
      while (core_reset_pulses == pulses) begin
        if (core_reset_active && $realtime + 2.0 * pclk_period + 0.3 >= core_reset_fall_time + length * clk_period) begin
          pclk_wait(1);
        end else begin
          random_access(4, 1'b1);
        end
      end
      start_after_core_reset(CASE_SMALL_C, early);
      if (start_rule_broken) begin
        recover_both_sides();
        sink_random_percent = 0;
        continue;
      end
      wait_jobs_done(5000.0);
      pclk_wait(4);
      if (core_reset_in_flight) begin
        read_check(ADDR_STATUS, STATUS_ABORTED, "STATUS after rst_n cancelled work");
      end else begin
        apb_read(ADDR_STATUS, data);
        if ((data & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
          report($sformatf("STATUS reads %h after rst_n, expected nothing but ABORTED", data));
        end
        check_nonfinite(data, "STATUS after rst_n");
      end
      apb_write(ADDR_STATUS, STATUS_ABORTED);
      check_quiet(32'h0);
      sink_random_percent = 0;
    end

    // presetn alone
    for (int iteration = 0; iteration < 6; iteration++) begin
      shift_pclk_phase();
      kind = iteration % 3;
      length = (iteration % 2 == 0) ? 8 : random_range(9, 16);
      source_stall_mode = kind == 1;
      sink_random_percent = (kind == 1) ? 0 : 40;
      queue_job(CASE_SMALL_B);
      queue_job(CASE_SMALL_A);
      start_job(CASE_SMALL_B);
      wait_pending_clear();
      start_job(CASE_SMALL_A);
      wait_pending_clear();
      model_k = case_k[CASE_SMALL_A];
      model_scale = case_scale[CASE_SMALL_A];
      apb_read(ADDR_JOBS, data);
      model_jobs_floor = data[15:0];

      // Run accesses until the traffic is there, then let presetn fall inside the next one
      count = random_range(1, 12);
      found = 1'b0;
      for (int tries = 0; tries < 3000 && !found; tries++) begin
        found = tries >= count && ((kind != 2 && source_jobs.size() != 0 && source_beat != 0 && ready_now) ||
                                   (kind != 1 && sink_jobs.size() != 0 && sink_beat != 0 && res_valid));
        if (!found) begin
          random_access(4, 1'b0);
        end
      end
      if (!found) begin
        report($sformatf("no access with traffic of kind %0d for presetn", kind));
      end
      $display("%t  presetn falls inside an access, at beat %0d of the operand job and result %0d", $realtime,
               source_beat, sink_beat);
      pulses = apb_reset_pulses;
      fork
        begin
          #(0.2 + 7.3 * random_fraction());
          avoid_clock_edges();
          hold_apb_reset(length);
        end
      join_none
      random_access(20, 1'b0);
      while (apb_reset_pulses == pulses) begin
        pclk_wait(1);
      end

      // Read or write K in the first free pclk cycle after presetn, then START at once
      start_edge = pclk_edges;
      apb_access(iteration % 2 == 1, ADDR_K, case_k[CASE_SMALL_C], 4, data, error, waits);
      if (waits != waits_after_apb_reset(start_edge)) begin
        report($sformatf("first access after presetn ended %0d cycles late, expected %0d", waits, waits_after_apb_reset(start_edge)));
      end
      if (error) begin
        report("first access after presetn ended with apb_pslverr");
      end
      if (iteration % 2 == 0 && data !== model_k) begin
        report($sformatf("K reads %h in the first access after presetn, expected %h", data, model_k));
      end
      $display("%t  first access %0d pclk cycles after presetn rose %s K", $realtime, int'(start_edge - apb_rise_edge),
               pick(iteration % 2 == 1, "writes", "reads"));
      if (iteration % 2 == 0) begin
        apb_write(ADDR_K, case_k[CASE_SMALL_C]);
      end
      apb_write(ADDR_SCALE, case_scale[CASE_SMALL_C]);
      queue_job(CASE_SMALL_C);
      apb_write(ADDR_CONTROL, 32'h1);
      read_check(ADDR_K, case_k[CASE_SMALL_C], "K after presetn");
      read_check(ADDR_SCALE, case_scale[CASE_SMALL_C], "SCALE after presetn");
      read_check(ADDR_ID, ID_VALUE, "ID after presetn");
      wait_jobs_done(5000.0);
      check_quiet(32'h0);
      source_stall_mode = 1'b0;
      sink_random_percent = 0;
    end
  endtask

  // Release both resets after exactly their minimum lengths from power-up
  task automatic start_up_minimum();
    int unsigned start_edge;
    int waits;
    bit error;
    logic [31:0] data;
    fork
      begin
        repeat (8) @(posedge clk);
        #((0.1 + 0.8 * random_fraction()) * clk_period);
        avoid_clock_edges();
        rst_n = 1'b1;
        core_reset_rise_time = $realtime;
        core_reset_falls.push_back(0.0);
      end
      begin
        repeat (8) @(posedge pclk);
        #(0.1 + 3.8 * random_fraction());
        avoid_clock_edges();
        presetn = 1'b1;
        apb_reset_rise_time = $realtime;
        apb_rise_edge = pclk_edges;
        apb_reset_pulses = apb_reset_pulses + 1;
      end
    join
    $display("%t  rst_n released after 8 clk edges at %0.2f ns, presetn after 8 pclk edges", $realtime, core_reset_rise_time);

    // Read SCALE from the first pclk cycle after presetn rises
    pclk_wait(1);
    start_edge = pclk_edges;
    apb_access(1'b0, ADDR_SCALE, 32'h0, 4, data, error, waits);
    if (waits != waits_after_apb_reset(start_edge) || error || data !== SCALE_RESET) begin
      report($sformatf("first read after power-up: SCALE %h, apb_pslverr %0d, %0d cycles late", data, error, waits));
    end
    wait_core_reset_clear();
    read_check(ADDR_STATUS, 32'h0, "STATUS after power-up");
    read_check(ADDR_K, 32'h0, "K after power-up");
    read_check(ADDR_JOBS, 32'h0, "JOBS after power-up");
    read_check(ADDR_ID, ID_VALUE, "ID after power-up");
    queue_job(CASE_SMALL_B);
    start_job(CASE_SMALL_B);
    wait_jobs_done(5000.0);
    check_quiet(32'h0);
  endtask

  // Sweep each reset, and both together, at its minimum length over the START exchange
  task automatic test_reset_exchange();
    int job;
    int flushes;
    int pulses;
    int waits;
    int unsigned start_edge;
    int ran_count;
    int lost_count;
    real offset;
    real core_offset;
    real start_setup;
    bit accepted;
    bit early;
    bit error;
    bit ran;
    logic [31:0] data;
    logic [31:0] status;
    check_ready_after_reset = 1'b1;
    start_up_minimum();

    // rst_n alone, falling in each clk cycle from 12 ns before the START's setup edge to 40 ns after it
    for (int point = 0; point < 52; point++) begin
      shift_pclk_phase();
      job = (point % 2 == 0) ? CASE_SMALL_A : CASE_SMALL_C;
      offset = -12.0 + real'(point) + 0.1 + 0.8 * random_fraction();
      queue_job(job);
      program_job(job);
      flushes = core_reset_flushes;
      pulses = core_reset_pulses;
      fork
        begin
          #(4.0 * pclk_period - DRIVE_DELAY + offset);
          avoid_clock_edges();
          hold_core_reset(8);
          restart_source(CASE_SMALL_C, (point / 2) % 2 == 1, flushes);
        end
      join_none
      pclk_wait(3);
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 4, data, error, waits);
      accepted = !error;
      if (accepted && start_taken_flushes != flushes) begin
        jobs_started = jobs_started - 1;
      end
      while (core_reset_pulses == pulses) begin
        pclk_wait(1);
      end
      $display("%t  rst_n for 8 cycles at %0.2f ns from the START of %s, which was %s", $realtime,
               core_reset_fall_time - access_setup_edge, case_name[job], pick(accepted, "taken", "refused"));
      start_after_core_reset(CASE_SMALL_C, early);
      if (start_rule_broken) begin
        recover_both_sides();
        continue;
      end
      wait_jobs_done(5000.0);
      pclk_wait(4);
      read_check(ADDR_STATUS, (accepted || early) ? STATUS_ABORTED : 32'h0, "STATUS after rst_n across the START exchange");
      apb_write(ADDR_STATUS, STATUS_ABORTED);
      check_quiet(32'h0);
    end

    // presetn alone, falling in each half pclk cycle of the same span, then the earliest START
    ran_count = 0;
    lost_count = 0;
    for (int point = 0; point < 26; point++) begin
      shift_pclk_phase();
      job = (point % 2 == 0) ? CASE_SMALL_A : CASE_SMALL_C;
      offset = -12.0 + 2.0 * real'(point) + 0.1 + 1.8 * random_fraction();
      queue_job(job);
      program_job(job);
      pulses = apb_reset_pulses;
      fork
        begin
          #(4.0 * pclk_period - DRIVE_DELAY + offset);
          avoid_clock_edges();
          hold_apb_reset(8);
        end
      join_none
      pclk_wait(3);
      op_ready_seen = 1'b0;
      start_edge = pclk_edges;
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 20, data, error, waits);
      accepted = !error;
      start_setup = access_setup_edge;
      if (waits != 0 && waits != waits_after_apb_reset(start_edge)) begin
        report($sformatf("START held through presetn ended %0d cycles late, expected %0d", waits, waits_after_apb_reset(start_edge)));
      end
      if (waits != 0 && accepted) begin
        report("START held through presetn was taken although K reads 0 after the reset");
      end
      while (apb_reset_pulses == pulses) begin
        pclk_wait(1);
      end

      // Write K in the first free pclk cycle after presetn
      start_edge = pclk_edges;
      apb_access(1'b1, ADDR_K, case_k[CASE_SMALL_C], 4, data, error, waits);
      if (waits != waits_after_apb_reset(start_edge) || error) begin
        report($sformatf("first write after presetn: %0d cycles late, expected %0d, apb_pslverr %0d", waits,
                         waits_after_apb_reset(start_edge), error));
      end

      // Decide from the operand port whether the core took the START
      ran = op_ready_seen || source_beat != 0;
      $display("%t  presetn at %0.2f ns from the START of %s: START %s, job %s, first access %0d pclk cycles after the rise",
               $realtime, apb_reset_fall_time - start_setup, case_name[job],
               pick(accepted, "taken", "refused"), pick(ran, "runs", "lost"), int'(start_edge - apb_rise_edge));
      if (ran && !accepted) begin
        report("a job runs after its START was refused");
      end
      if (ran) begin
        ran_count = ran_count + 1;
      end else begin
        void'(source_jobs.pop_front());
        void'(sink_jobs.pop_front());
        if (accepted) begin
          jobs_started = jobs_started - 1;
          lost_count = lost_count + 1;
        end
      end

      // START the next job at once
      apb_write(ADDR_SCALE, case_scale[CASE_SMALL_C]);
      queue_job(CASE_SMALL_C);
      apb_write(ADDR_CONTROL, 32'h1);
      wait_jobs_done(5000.0);
      read_check(ADDR_K, case_k[CASE_SMALL_C], "K after the START that followed presetn");
      check_quiet(32'h0);
    end
    $display("%t  presetn sweep: %0d jobs ran, %0d taken STARTs lost", $realtime, ran_count, lost_count);

    // Both resets together, presetn in each pclk cycle of the span and rst_n up to 4 ns before or 20 ns after it
    for (int point = 0; point < 14; point++) begin
      shift_pclk_phase();
      job = (point % 2 == 0) ? CASE_SMALL_A : CASE_SMALL_C;
      offset = -12.0 + 4.0 * real'(point) + 0.1 + 3.8 * random_fraction();
      core_offset = offset - 4.0 + 24.0 * random_fraction();
      queue_job(job);
      program_job(job);
      flushes = core_reset_flushes;
      pulses = apb_reset_pulses;
      fork
        begin
          #(5.0 * pclk_period - DRIVE_DELAY + offset);
          avoid_clock_edges();
          hold_apb_reset(8);
        end
        begin
          #(5.0 * pclk_period - DRIVE_DELAY + core_offset);
          avoid_clock_edges();
          hold_core_reset(8);
          restart_source(CASE_SMALL_C, (point / 2) % 2 == 1, flushes);
        end
      join_none
      pclk_wait(4);
      start_edge = pclk_edges;
      apb_access(1'b1, ADDR_CONTROL, 32'h1, 20, data, error, waits);
      accepted = !error;
      if (accepted && start_taken_flushes != flushes) begin
        jobs_started = jobs_started - 1;
      end
      if (waits != 0 && (accepted || waits != waits_after_apb_reset(start_edge))) begin
        report($sformatf("START held through presetn: taken %0d, %0d cycles late, expected %0d", accepted, waits,
                         waits_after_apb_reset(start_edge)));
      end
      while (apb_reset_pulses == pulses || core_reset_active) begin
        pclk_wait(1);
      end
      $display("%t  both resets for their minimum length, presetn at %0.2f ns and rst_n at %0.2f ns from the START of %s (%s)",
               $realtime, offset, core_offset, case_name[job], pick(accepted, "taken", "refused"));

      // Write K in the first free pclk cycle after presetn, then START until the core takes one
      start_edge = pclk_edges;
      apb_access(1'b1, ADDR_K, case_k[CASE_SMALL_C], 4, data, error, waits);
      if (waits != waits_after_apb_reset(start_edge) || error) begin
        report($sformatf("first write after presetn: %0d cycles late, expected %0d, apb_pslverr %0d", waits,
                         waits_after_apb_reset(start_edge), error));
      end
      apb_write(ADDR_SCALE, case_scale[CASE_SMALL_C]);
      start_after_core_reset(CASE_SMALL_C, early);
      if (start_rule_broken) begin
        recover_both_sides();
        continue;
      end
      wait_jobs_done(5000.0);
      pclk_wait(4);
      apb_read(ADDR_STATUS, status);
      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
        report($sformatf("STATUS reads %h after both resets, expected nothing but ABORTED", status));
      end
      check_nonfinite(status, "STATUS after both resets");
      apb_write(ADDR_STATUS, STATUS_ABORTED);
      check_quiet(32'h0);
    end
  endtask

  // Read STATUS and compare every bit, NONFINITE included
  task automatic status_exact(input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(ADDR_STATUS, data);
    if (data !== expected) begin
      report($sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
    end
    check_nonfinite(data, what);
  endtask

  // Read JOBS and STATUS in turn, as software does, until JOBS counts the next job
  // A STATUS read that follows a JOBS value holding the job must show the job's flag, and a JOBS
  // read that follows a newly set flag must hold the job. Reads made entirely while the sink holds
  // the job's last beat must show neither.
  task automatic watch_count(input bit flag_before, input bit job_flag, input real limit_ns, output int held_reads);
    logic [31:0] jobs;
    logic [31:0] status;
    logic [15:0] jobs_before;
    bit counted;
    bit flagged;
    bit held;
    real deadline;
    apb_read(ADDR_JOBS, jobs);
    jobs_before = jobs[15:0];
    counted = 1'b0;
    flagged = flag_before;
    held_reads = 0;
    deadline = $realtime + limit_ns;
    while (!counted && $realtime < deadline) begin
      held = last_beat_held;
      apb_read(ADDR_JOBS, jobs);
      held = held && last_beat_held;
      if (jobs[15:0] == jobs_before + 16'd1) begin
        counted = 1'b1;
      end else if (jobs[15:0] != jobs_before) begin
        report($sformatf("JOBS reads %0d while one job completes after %0d", jobs[15:0], jobs_before));
      end
      if (!counted && flagged && !flag_before) begin
        report($sformatf("NONFINITE read set before JOBS counted the job (JOBS %0d after it)", jobs[15:0]));
      end
      if (held && counted) begin
        report("JOBS counted the job while the sink held its last beat");
      end
      held = last_beat_held;
      apb_read(ADDR_STATUS, status);
      held = held && last_beat_held;
      flagged = status[4];
      if ((status & ~(STATUS_BUSY | STATUS_PENDING | STATUS_NONFINITE)) != 0) begin
        report($sformatf("STATUS reads %h while a job completes", status));
      end
      if (counted && status[4] != (flag_before | job_flag)) begin
        report($sformatf("JOBS reads %0d with the job counted, but the next STATUS read has NONFINITE %0d", jobs[15:0], status[4]));
      end
      if (held) begin
        held_reads = held_reads + 1;
        if (status[4] != flag_before) begin
          report("NONFINITE changed while the sink held the job's last beat");
        end
      end
    end
    if (!counted) begin
      report($sformatf("JOBS did not count the job within %0.0f ns", limit_ns));
    end
  endtask

  // Run one job, follow its count and check STATUS once it has drained
  task automatic run_watched(input int id, input bit flag_before, output int held_reads);
    queue_job(id);
    start_job(id);
    $display("%t  started %s (%s), NONFINITE %0d before", $realtime, case_name[id],
             pick(case_nonfinite[id], "non-finite", "finite"), flag_before);
    watch_count(flag_before, case_nonfinite[id], 5000.0, held_reads);
    wait_jobs_done(5000.0);
    pclk_wait(4);
    status_exact((flag_before || case_nonfinite[id]) ? STATUS_NONFINITE : 32'h0, {"STATUS after ", case_name[id]});
  endtask

  // Run two jobs back to back and follow both counts
  task automatic run_pair_watched(input int first, input int second, input bit flag_before);
    int held_reads;
    bit flag_between;
    queue_job(first);
    queue_job(second);
    start_job(first);
    wait_pending_clear();
    start_job(second);
    $display("%t  started %s and %s back to back, NONFINITE %0d before", $realtime, case_name[first],
             case_name[second], flag_before);
    flag_between = flag_before || case_nonfinite[first];
    watch_count(flag_before, case_nonfinite[first], 5000.0, held_reads);
    watch_count(flag_between, case_nonfinite[second], 5000.0, held_reads);
    wait_jobs_done(5000.0);
    pclk_wait(4);
    status_exact((flag_between || case_nonfinite[second]) ? STATUS_NONFINITE : 32'h0,
                 {"STATUS after ", case_name[first], " and ", case_name[second]});
  endtask

  // Clear NONFINITE and ABORTED and check that STATUS reads zero
  task automatic clear_status();
    apb_write(ADDR_STATUS, STATUS_NONFINITE | STATUS_ABORTED);
    status_exact(32'h0, "STATUS after clearing NONFINITE and ABORTED");
  endtask

  // Run one job alone with at most one access whose setup cycle ends at a given pclk edge
  // Kind 0 makes no access, kind 1 reads JOBS and kind 2 writes 00000010 to STATUS. The edge is
  // offset pclk edges after the last edge before the last result beat, which lies lead edges
  // after the START's setup edge.
  task automatic sweep_job(input int id, input int kind, input int offset, input int unsigned lead,
                           output logic [31:0] data, output real span, output int unsigned last_lead);
    int unsigned start_edge;
    int unsigned access_edge;
    int waits;
    bit error;
    real start_time;
    clear_status();
    queue_job(id);
    program_job(id);
    apb_write(ADDR_CONTROL, 32'h1);
    start_edge = access_data_count;
    start_time = access_data_edge;
    data = 32'h0;
    if (kind != 0) begin
      access_edge = start_edge + lead + offset;
      while (pclk_edges + 1 < access_edge) begin
        pclk_wait(1);
      end
      apb_access(kind == 2, (kind == 2) ? ADDR_STATUS : ADDR_JOBS, STATUS_NONFINITE, 4, data, error, waits);
      if (access_data_count != access_edge || error || waits != 0) begin
        report($sformatf("sweep access at edge %0d of the job ended at edge %0d, apb_pslverr %0d", lead + offset,
                         access_data_count - start_edge, error));
      end
    end
    wait_jobs_done(5000.0);
    span = last_result_time - start_time;
    last_lead = last_result_pclk - start_edge;
    pclk_wait(8);
    if (kind == 2) begin
      apb_read(ADDR_STATUS, data);
    end
  endtask

  // Sweep a JOBS read and a NONFINITE clear over the pclk edges around the count
  // The job and the clocks repeat exactly, so a read and a clear at the same offset meet the
  // same count edge. The flag must survive the clear exactly when the read saw the old count.
  task automatic sweep_clear_against_count();
    localparam int FIRST_OFFSET = -1;
    localparam int LAST_OFFSET = 8;
    bit old_count [FIRST_OFFSET:LAST_OFFSET];
    bit kept [FIRST_OFFSET:LAST_OFFSET];
    bit old_again;
    int unsigned lead;
    int unsigned last_lead;
    int threshold;
    int mismatches;
    real reference_span;
    real span;
    logic [31:0] jobs_before;
    logic [31:0] data;

    // Calibrate the job
    sweep_job(CASE_SCALE_NAN, 0, 0, 0, data, reference_span, lead);
    $display("%t  sweep job: last result beat %0.3f ns after the START's setup edge, after pclk edge %0d of the job",
             $realtime, reference_span, lead);

    // Read JOBS, clear NONFINITE, then read JOBS again at every offset
    threshold = LAST_OFFSET + 1;
    mismatches = 0;
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        apb_read(ADDR_JOBS, jobs_before);
        sweep_job(CASE_SCALE_NAN, (pass == 1) ? 2 : 1, offset, lead, data, span, last_lead);
        if (span < reference_span - 0.0005 || span > reference_span + 0.0005 || last_lead != lead) begin
          report($sformatf("sweep job not cycle-identical: last result beat %0.3f ns and %0d edges after START, first run %0.3f ns and %0d",
                           span, last_lead, reference_span, lead));
        end
        if (pass == 1) begin
          kept[offset] = data[4];
          continue;
        end
        if (data[15:0] != jobs_before[15:0] && data[15:0] != jobs_before[15:0] + 16'd1) begin
          report($sformatf("JOBS read %0d at offset %0d, expected %0d or %0d", data[15:0], offset, jobs_before[15:0], jobs_before[15:0] + 1));
        end
        if (pass == 0) begin
          old_count[offset] = data[15:0] == jobs_before[15:0];
          if (!old_count[offset] && threshold > offset) begin
            threshold = offset;
          end
        end else begin
          old_again = data[15:0] == jobs_before[15:0];
          if (old_again != old_count[offset]) begin
            report($sformatf("JOBS read at offset %0d gave the %s count in the first pass and the %s count in the second",
                             offset, pick(old_count[offset], "old", "new"), pick(old_again, "old", "new")));
          end
        end
      end
    end

    // Compare the clear with the count at each offset
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      $display("%t  offset %0d: JOBS read returns the %s count, clear %s NONFINITE", $realtime, offset,
               pick(old_count[offset], "old", "new"), pick(kept[offset], "leaves", "clears"));
      if (old_count[offset] != (offset < threshold)) begin
        report($sformatf("JOBS read at offset %0d returns the %s count against a threshold at %0d", offset,
                         pick(old_count[offset], "old", "new"), threshold));
      end
      if (kept[offset] != old_count[offset]) begin
        report($sformatf("a clear at offset %0d %s NONFINITE, but a JOBS read there returns the %s count",
                         offset, pick(kept[offset], "leaves", "clears"), pick(old_count[offset], "old", "new")));
      end
    end
    if (threshold <= FIRST_OFFSET || threshold > LAST_OFFSET) begin
      report($sformatf("the JOBS count falls outside the sweep of offsets %0d to %0d", FIRST_OFFSET, LAST_OFFSET));
    end
    $display("%t  sweep: JOBS counts the job in the setup cycle of offset %0d", $realtime, threshold - 1);
  endtask

  // Set, clear and sweep NONFINITE with jobs that drain freely or stall on their last beat
  task automatic test_nonfinite();
    int held_reads;
    start_up();
    status_exact(32'h0, "STATUS before the first job");

    // Set the flag with a NaN scale
    run_watched(CASE_SCALE_NAN, 1'b0, held_reads);

    // Clear it with bit 4 alone
    apb_write(ADDR_STATUS, 32'h0);
    status_exact(STATUS_NONFINITE, "STATUS after writing 00000000");
    apb_write(ADDR_STATUS, ~(STATUS_NONFINITE | STATUS_ABORTED));
    status_exact(STATUS_NONFINITE, "STATUS after writing ones to every bit but 2 and 4");
    apb_write(ADDR_STATUS, STATUS_NONFINITE);
    status_exact(32'h0, "STATUS after writing 00000010");
    read_check(ADDR_JOBS, 32'd1, "JOBS after clearing NONFINITE");

    // Set it with a product that overflows, then run a finite job
    run_watched(CASE_OVERFLOW, 1'b0, held_reads);
    apb_write(ADDR_STATUS, STATUS_NONFINITE);
    status_exact(32'h0, "STATUS after clearing NONFINITE");
    run_watched(CASE_SMALL_A, 1'b0, held_reads);

    // Run finite and non-finite jobs back to back in both orders
    run_pair_watched(CASE_SCALE_INF, CASE_SMALL_C, 1'b0);
    clear_status();
    run_pair_watched(CASE_SMALL_C, CASE_SPECIAL, 1'b0);
    run_pair_watched(CASE_SMALL_C, CASE_SMALL_A, 1'b1);
    clear_status();

    // Hold the sink on the last beat, the only one with an infinity
    sink_last_stall = 60;
    run_watched(CASE_LAST_LOW, 1'b0, held_reads);
    $display("%t  %0d STATUS reads while the last beat was held", $realtime, held_reads);
    if (held_reads == 0) begin
      report("no STATUS read fell inside the hold of the last beat");
    end
    clear_status();
    sink_last_stall = 0;
    run_watched(CASE_LAST_HIGH, 1'b0, held_reads);
    clear_status();
    sink_last_stall = 60;
    run_watched(CASE_SMALL_C, 1'b0, held_reads);
    sink_last_stall = 0;
    read_check(ADDR_JOBS, 32'd12, "JOBS after twelve jobs");

    // Clear in the cycle of the count
    sweep_clear_against_count();
    check_quiet(32'h0);
  endtask

  // Poll STATUS through CORE_RESET and check the first read after it clears
  task automatic first_status_after_core_reset(input logic [31:0] expected);
    logic [31:0] status;
    bit seen;
    int reads;
    seen = 1'b0;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads = reads + 1;
      if ((status & STATUS_CORE_RESET) != 0) begin
        seen = 1'b1;
      end
    end while (!(seen && (status & STATUS_CORE_RESET) == 0) && reads < 200);
    if (!seen) begin
      report("CORE_RESET never read high after rst_n");
    end else if ((status & STATUS_CORE_RESET) != 0) begin
      report("CORE_RESET did not clear after rst_n");
    end
    if (status !== expected) begin
      report($sformatf("first STATUS read after CORE_RESET cleared returned %h, expected %h", status, expected));
    end
    check_nonfinite(status, "first STATUS read after CORE_RESET");
  endtask

  // Assert each reset alone while a non-finite job runs or has just drained
  task automatic test_nonfinite_reset();
    int held_reads;
    int target;
    int length;
    int pulses;
    int flushes;
    int completed;
    int counted_count;
    int lost_count;
    int job;
    int unsigned start_edge;
    int waits;
    bit flag_before;
    bit counted;
    bit transferred;
    bit error;
    bit read_status;
    logic [31:0] jobs_before;
    logic [31:0] jobs;
    logic [31:0] status;
    logic [31:0] data;
    start_up();

    // rst_n after some of the job's NaN results have drained
    for (int iteration = 0; iteration < 4; iteration++) begin
      shift_pclk_phase();
      flag_before = iteration % 2 == 1;
      if (flag_before) begin
        run_watched(CASE_SCALE_INF, 1'b0, held_reads);
      end
      apb_read(ADDR_JOBS, jobs_before);
      queue_job(CASE_SCALE_NAN);
      start_job(CASE_SCALE_NAN);
      target = random_range(1, RESULT_BEATS - 8);
      length = (iteration < 2) ? 8 : random_range(9, 24);
      pulses = core_reset_pulses;
      flushes = core_reset_flushes;
      fork
        begin
          while (sink_beat < target) begin
            @(posedge clk);
            #(DRIVE_DELAY);
          end
          $display("%t  rst_n falls after %0d NaN results of the job", $realtime, sink_beat);
          pulse_core_reset(length);
          restart_source(CASE_SMALL_C, iteration >= 2, flushes);
        end
      join_none
      while (core_reset_pulses == pulses) begin
        pclk_wait(1);
      end
      first_status_after_core_reset(STATUS_ABORTED | (flag_before ? STATUS_NONFINITE : 32'h0));
      read_check(ADDR_JOBS, jobs_before, "JOBS after rst_n aborted the job");

      // Clear NONFINITE and ABORTED apart or in one write
      if (flag_before) begin
        apb_write(ADDR_STATUS, STATUS_NONFINITE | STATUS_ABORTED);
        status_exact(32'h0, "STATUS after writing 00000014");
      end else begin
        apb_write(ADDR_STATUS, STATUS_NONFINITE);
        status_exact(STATUS_ABORTED, "STATUS after writing 00000010 with ABORTED set");
        apb_write(ADDR_STATUS, STATUS_ABORTED);
        status_exact(32'h0, "STATUS after writing 00000004");
      end

      // Run the next job from beat 0
      start_job(CASE_SMALL_C);
      wait_jobs_done(5000.0);
      pclk_wait(4);
      status_exact(32'h0, "STATUS after the job that followed rst_n");
      read_check(ADDR_JOBS, jobs_before + 1, "JOBS after the job that followed rst_n");
    end

    // rst_n in each clk cycle around the last result beat
    counted_count = 0;
    lost_count = 0;
    for (int point = 0; point < 16; point++) begin
      shift_pclk_phase();
      clear_status();
      apb_read(ADDR_JOBS, jobs_before);
      completed = jobs_completed;
      queue_job(CASE_SCALE_NAN);
      start_job(CASE_SCALE_NAN);
      pulses = core_reset_pulses;
      fork
        begin
          while (sink_beat < RESULT_BEATS - 4) begin
            @(posedge clk);
            #(DRIVE_DELAY);
          end
          repeat (point) @(posedge clk);
          #(DRIVE_DELAY);
          pulse_core_reset(8);
        end
      join_none
      while (core_reset_pulses == pulses) begin
        pclk_wait(1);
      end
      wait_core_reset_clear();
      pclk_wait(4);
      apb_read(ADDR_JOBS, jobs);
      apb_read(ADDR_STATUS, status);
      check_nonfinite(status, "STATUS after rst_n near the last beat");
      transferred = jobs_completed != completed;
      counted = jobs[15:0] == jobs_before[15:0] + 16'd1;
      $display("%t  rst_n falls %s: JOBS %s the job, NONFINITE %0d", $realtime,
               transferred ? $sformatf("at %0.2f ns from the last beat", core_reset_fall_time - last_result_time) :
                             "before the last beat could be transferred",
               pick(counted, "counts", "does not count"), status[4]);
      if (!counted && jobs[15:0] != jobs_before[15:0]) begin
        report($sformatf("JOBS reads %0d after %0d and one job", jobs[15:0], jobs_before[15:0]));
      end
      if (counted && !transferred) begin
        report("JOBS counts a job whose last beat was never transferred");
      end
      if (status[4] != counted) begin
        report($sformatf("JOBS %s the non-finite job, but NONFINITE reads %0d", pick(counted, "counts", "does not count"), status[4]));
      end
      if (counted) begin
        counted_count = counted_count + 1;
      end else begin
        lost_count = lost_count + 1;
      end

      // Check that neither changes later
      pclk_wait(20);
      read_check(ADDR_JOBS, jobs, "JOBS some time after rst_n");
      apb_read(ADDR_STATUS, data);
      if (data[4] != status[4]) begin
        report($sformatf("NONFINITE changed from %0d to %0d after rst_n", status[4], data[4]));
      end
    end
    $display("%t  rst_n around the last beat: %0d jobs counted, %0d not", $realtime, counted_count, lost_count);
    if (counted_count == 0 || lost_count == 0) begin
      report("the rst_n points around the last beat did not give both outcomes");
    end

    // presetn while a job streams or drains, with the first access in the first cycle after it
    for (int iteration = 0; iteration < 4; iteration++) begin
      shift_pclk_phase();
      job = (iteration % 2 == 0) ? CASE_SPECIAL : CASE_SMALL_A;
      read_status = iteration == 0 || iteration == 3;
      clear_status();
      run_watched(CASE_SCALE_NAN, 1'b0, held_reads);
      queue_job(job);
      start_job(job);
      while (!(sink_jobs.size() != 0 && ((iteration < 2) ? (source_jobs.size() != 0 && source_beat > 4) : (sink_beat > 4)))) begin
        pclk_wait(1);
      end
      $display("%t  presetn falls at beat %0d of %s and result %0d", $realtime, source_beat, case_name[job], sink_beat);
      #(0.2 + 3.4 * random_fraction());
      avoid_clock_edges();
      hold_apb_reset((iteration < 2) ? 8 : random_range(9, 16));
      pclk_wait(1);
      start_edge = pclk_edges;
      apb_access(1'b0, read_status ? ADDR_STATUS : ADDR_JOBS, random_word(), 4, data, error, waits);
      if (waits != waits_after_apb_reset(start_edge) || error) begin
        report($sformatf("first access after presetn: %0d cycles late, expected %0d, apb_pslverr %0d", waits,
                         waits_after_apb_reset(start_edge), error));
      end
      if (read_status && (data & ~STATUS_BUSY) != 0) begin
        report($sformatf("first STATUS read after presetn returned %h, expected only BUSY at most", data));
      end
      if (!read_status && data !== 32'h0) begin
        report($sformatf("first JOBS read after presetn returned %h, expected 0", data));
      end
      read_check(ADDR_JOBS, 32'h0, "JOBS after presetn");
      apb_read(ADDR_STATUS, status);
      if ((status & ~STATUS_BUSY) != 0) begin
        report($sformatf("STATUS reads %h after presetn, expected only BUSY at most", status));
      end

      // Count the job from zero once it completes
      wait_jobs_done(5000.0);
      if (completion_times[$] < apb_reset_rise_time + 20.0) begin
        report($sformatf("%s completed %0.2f ns after presetn rose, too early for this check", case_name[job],
                         completion_times[$] - apb_reset_rise_time));
      end
      pclk_wait(4);
      read_check(ADDR_JOBS, 32'd1, "JOBS after the job that ran through presetn");
      status_exact(case_nonfinite[job] ? STATUS_NONFINITE : 32'h0, {"STATUS after ", case_name[job], " ran through presetn"});
    end
    clear_status();
  endtask

  // Assert rst_n 2 to 7 clk cycles after a job's last result beat
  // A job that close to the reset may be counted or not, but ABORTED must be set exactly when JOBS
  // leaves it out. Every round puts a pclk rise between the second and third clk edges after the
  // last beat. Every fourth random round drops rst_n from 2 cycles before to 2 after the last
  // beat instead, where the reset can begin before the job-done toggle moves, so that both
  // outcomes are seen. Round 0 repeats a known case with pclk at 4.016 ns, rising 1.06 ns before that beat,
  // and rst_n falling 3.49 ns after it. The later rounds keep pclk at 4.0 ns, the supported period,
  // and round 1 repeats the same phases there. The last beat's edge is predicted from the first
  // result beats, because res_ready is held high and the 256 beats leave in consecutive cycles.
  task automatic test_reset_after_last_beat();
    localparam int ROUNDS = 64;
    localparam int FIXED_ROUNDS = 11;
    real beat_edge;
    real pclk_offset;
    real reset_offset;
    real stretch;
    real fall_time;
    real placed_rise;
    int pulses;
    int completed;
    int reads;
    int tries;
    int counted_count;
    int lost_count;
    int wrong_count;
    bit seen;
    bit counted;
    bit aborted;
    bit placed;
    bit transferred;
    logic [31:0] jobs_before;
    logic [31:0] jobs;
    logic [31:0] status;
    counted_count = 0;
    lost_count = 0;
    wrong_count = 0;
    start_up();
    for (int round = 0; round < ROUNDS; round++) begin

      // Choose the pclk period, the pclk rise and the rst_n fall against the last beat's edge
      pclk_period = (round == 0) ? 4.016 : 4.0;
      if (round < 2) begin
        pclk_offset = 2.956;
        reset_offset = 3.49;
      end else if (round < FIXED_ROUNDS) begin
        pclk_offset = 2.05 + 0.1 * real'(round - 2);
        reset_offset = 3.49;
      end else if ((round - FIXED_ROUNDS) % 4 != 3) begin
        pclk_offset = 2.05 + 0.9 * random_fraction();
        reset_offset = 2.0 + real'((round - FIXED_ROUNDS) % 6) + 0.05 + 0.9 * random_fraction();
      end else begin
        pclk_offset = 2.05 + 0.9 * random_fraction();
        reset_offset = -2.0 + 0.05 + 3.9 * random_fraction();
      end

      // Clear ABORTED and run one K = 16 job
      apb_write(ADDR_STATUS, STATUS_ABORTED);
      read_check(ADDR_STATUS, 32'h0, "STATUS before the job");
      apb_read(ADDR_JOBS, jobs_before);
      completed = jobs_completed;
      queue_job(CASE_SMALL_C);
      start_job(CASE_SMALL_C);
      wait_pending_clear();

      // Predict the edge of the last result beat once the first has been transferred
      tries = 0;
      while (sink_jobs.size() != 0 && sink_beat == 0 && tries < 500) begin
        pclk_wait(1);
        tries = tries + 1;
      end
      if (sink_jobs.size() == 0 || sink_beat == 0 || sink_beat > RESULT_BEATS - 32) begin
        report($sformatf("round %0d: no early result beat to time the reset from (result %0d)", round, sink_beat));
        wait_jobs_done(5000.0);
        continue;
      end
      beat_edge = result_beat_time + real'(RESULT_BEATS - sink_beat) * clk_period;

      // Stretch the next low phase of pclk so that a rise lands at the chosen offset
      // This runs just after a pclk rise, ahead of the fall that reads the stretch.
      stretch = beat_edge + pclk_offset - (pclk_rise_time + pclk_period);
      stretch = stretch - pclk_period * $floor(stretch / pclk_period);
      pclk_stretch = stretch;

      // Drop rst_n at the chosen offset for 8 clk cycles
      fall_time = beat_edge + reset_offset;
      pulses = core_reset_pulses;
      fork
        begin
          #(fall_time - $realtime);
          avoid_clock_edges();
          hold_core_reset(8);
        end
      join_none
      placed = 1'b0;
      while (core_reset_pulses == pulses) begin
        pclk_wait(1);
        if (pclk_rise_time > beat_edge + 2.0 * clk_period && pclk_rise_time < beat_edge + 3.0 * clk_period) begin
          placed = 1'b1;
          placed_rise = pclk_rise_time - beat_edge;
        end
      end

      // Wait for CORE_RESET to clear, then read JOBS and STATUS
      seen = 1'b0;
      reads = 0;
      do begin
        apb_read(ADDR_STATUS, status);
        reads = reads + 1;
        if ((status & STATUS_CORE_RESET) != 0) begin
          seen = 1'b1;
        end
      end while (!(seen && (status & STATUS_CORE_RESET) == 0) && reads < 100);
      if (!seen) begin
        report($sformatf("round %0d: CORE_RESET never read high after rst_n", round));
      end else if ((status & STATUS_CORE_RESET) != 0) begin
        report($sformatf("round %0d: CORE_RESET did not clear after rst_n", round));
      end
      apb_read(ADDR_JOBS, jobs);
      apb_read(ADDR_STATUS, status);
      transferred = jobs_completed != completed;
      counted = jobs[15:0] == jobs_before[15:0] + 16'd1;
      aborted = (status & STATUS_ABORTED) != 0;
      $display("%t  round %0d: last beat at %0.3f ns, pclk rises at +%0.3f ns (period %0.3f ns), rst_n falls at +%0.3f ns: JOBS %s the job, STATUS %h%s",
               $realtime, round, beat_edge, placed ? placed_rise : pclk_offset, pclk_period, core_reset_fall_time - beat_edge,
               pick(counted, "counts", "does not count"), status, pick(aborted == counted, ", ABORTED wrong", ""));

      // Check that the round ran as planned
      if (!transferred || last_result_time < beat_edge - 0.001 || last_result_time > beat_edge + 0.001) begin
        report($sformatf("round %0d: last result beat %s, predicted at %0.3f ns", round,
                         transferred ? $sformatf("at %0.3f ns", last_result_time) : "not transferred", beat_edge));
      end
      if (!placed) begin
        report($sformatf("round %0d: no pclk rise between the second and third clk edges after the last beat", round));
      end

      // Judge ABORTED against the count
      if (!counted && jobs[15:0] != jobs_before[15:0]) begin
        report($sformatf("round %0d: JOBS reads %0d after %0d and one job", round, jobs[15:0], jobs_before[15:0]));
      end
      if (aborted == counted) begin
        wrong_count = wrong_count + 1;
        report($sformatf("round %0d: JOBS %s the job, but ABORTED reads %0d", round,
                         pick(counted, "counts", "does not count"), aborted));
      end
      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
        report($sformatf("round %0d: STATUS reads %h after rst_n, expected nothing but ABORTED", round, status));
      end
      check_nonfinite(status, "STATUS after rst_n behind the last beat");
      check_jobs_register();
      if (counted) begin
        counted_count = counted_count + 1;
      end else begin
        lost_count = lost_count + 1;
      end

      // Check that neither changes later
      pclk_wait(10);
      read_check(ADDR_JOBS, jobs, "JOBS some time after rst_n");
      read_check(ADDR_STATUS, status, "STATUS some time after rst_n");
    end
    pclk_period = 4.0;
    $display("%t  rst_n behind the last beat: %0d rounds, %0d jobs counted, %0d not, %0d with ABORTED wrong", $realtime,
             ROUNDS, counted_count, lost_count, wrong_count);
    if (counted_count == 0 || lost_count == 0) begin
      report("rst_n behind the last beat: the rounds did not give both a counted and an uncounted job");
    end
  endtask

  // Select the test, run it under the watchdog and give the verdict
  initial begin : main
    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = random_state ^ (32'h9E37_79B9 * unsigned'(seed));
    if (random_state == 0) begin
      random_state = 32'h2545_F491;
    end
    $display("%t  test %s, seed %0d", $realtime, test_name, seed);
    load_cases();

    // Split a list of tests joined by '+', which run one after another
    tests.delete();
    begin
      int first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == "+") begin
          tests.push_back(test_name.substr(first, index - 1));
          first = index + 1;
        end
      end
    end
    watchdog_ns = 0.0;
    foreach (tests[index]) begin
      if (tests[index] == "core_reset" || tests[index] == "apb_reset" || tests[index] == "both_reset" ||
          tests[index] == "start_sweep" || tests[index] == "reset_traffic" || tests[index] == "reset_exchange" ||
          tests[index] == "nonfinite" || tests[index] == "nonfinite_reset" || tests[index] == "reset_after_last_beat") begin
        pclk_phase = 0.2 + 3.6 * random_fraction();
      end
      case (tests[index])
        "workload": watchdog_ns += 30000.0;
        "stalls": watchdog_ns += 60000.0;
        "special": watchdog_ns += 30000.0;
        "back_to_back": watchdog_ns += 40000.0;
        "registers": watchdog_ns += 20000.0;
        "window": watchdog_ns += 40000.0;
        "core_reset": watchdog_ns += 60000.0;
        "apb_reset": watchdog_ns += 40000.0;
        "both_reset": watchdog_ns += 40000.0;
        "start_sweep": watchdog_ns += 60000.0;
        "reset_traffic": watchdog_ns += 60000.0;
        "reset_exchange": watchdog_ns += 100000.0;
        "nonfinite": watchdog_ns += 60000.0;
        "nonfinite_reset": watchdog_ns += 60000.0;
        "reset_after_last_beat": watchdog_ns += 60000.0;
        default: report($sformatf("unknown test %s", tests[index]));
      endcase
    end
    setup_done = 1'b1;
    foreach (tests[index]) begin
      $display("%t  running %s", $realtime, tests[index]);
      case (tests[index])
        "workload": run_apart(1);
        "stalls": run_apart(2);
        "special": run_apart(3);
        "back_to_back": run_apart(4);
        "registers": run_apart(5);
        "window": run_apart(6);
        "core_reset": run_apart(7);
        "apb_reset": run_apart(8);
        "both_reset": run_apart(9);
        "start_sweep": run_apart(10);
        "reset_traffic": run_apart(11);
        "reset_exchange": run_apart(12);
        "nonfinite": run_apart(13);
        "nonfinite_reset": run_apart(14);
        "reset_after_last_beat": run_apart(15);
        default: ;
      endcase
    end
    finish_run();
  end

  // Run each test in a process of its own
  // The Verilator build copies every task that a process calls into that process's code. With
  // all tests in the main process, the NONFINITE tests doubled its code and took four times as
  // long to compile.
  int apart_test = 0;
  int apart_done = 0;

  task automatic run_apart(int code);
    apart_test = code;
    wait (apart_done == code);
    apart_test = 0;
  endtask

  initial begin : workload_process
    wait (apart_test == 1);
    test_workload();
    apart_done = 1;
  end

  initial begin : stalls_process
    wait (apart_test == 2);
    test_stalls();
    apart_done = 2;
  end

  initial begin : special_process
    wait (apart_test == 3);
    test_special();
    apart_done = 3;
  end

  initial begin : back_to_back_process
    wait (apart_test == 4);
    test_back_to_back();
    apart_done = 4;
  end

  initial begin : registers_process
    wait (apart_test == 5);
    test_registers();
    apart_done = 5;
  end

  initial begin : window_process
    wait (apart_test == 6);
    test_window();
    apart_done = 6;
  end

  initial begin : core_reset_process
    wait (apart_test == 7);
    test_core_reset();
    apart_done = 7;
  end

  initial begin : apb_reset_process
    wait (apart_test == 8);
    test_apb_reset();
    apart_done = 8;
  end

  initial begin : both_reset_process
    wait (apart_test == 9);
    test_both_reset();
    apart_done = 9;
  end

  initial begin : start_sweep_process
    wait (apart_test == 10);
    test_start_sweep();
    apart_done = 10;
  end

  initial begin : reset_traffic_process
    wait (apart_test == 11);
    test_reset_traffic();
    apart_done = 11;
  end

  initial begin : reset_exchange_process
    wait (apart_test == 12);
    test_reset_exchange();
    apart_done = 12;
  end

  initial begin : nonfinite_process
    wait (apart_test == 13);
    test_nonfinite();
    apart_done = 13;
  end

  initial begin : nonfinite_reset_process
    wait (apart_test == 14);
    test_nonfinite_reset();
    apart_done = 14;
  end

  initial begin : reset_after_last_beat_process
    wait (apart_test == 15);
    test_reset_after_last_beat();
    apart_done = 15;
  end

  // Stop a run that hangs
  initial begin : watchdog
    wait (setup_done);
    #(watchdog_ns);
    report($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Give the verdict
  task automatic finish_run();
    $display("%t  test %s done: %0d operand beats, %0d results checked, %0d jobs complete, %0d mismatches",
             $realtime, test_name, operand_transfers, results_checked, jobs_completed, errors);
    $display("%t  %0d operand stall cycles with op_ready high, %0d cycles with a result beat held", $realtime,
             operand_stall_cycles, result_stall_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
