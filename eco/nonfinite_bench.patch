diff -ruN a/tb/dpa_top_tb.sv b/tb/dpa_top_tb.sv
--- a/tb/dpa_top_tb.sv
+++ b/tb/dpa_top_tb.sv
@@ -7,7 +7,8 @@
   // Shapes
   localparam int BEAT_BITS = 648;
   localparam int RESULT_BEATS = 256;
-  localparam int CASES = 14;
+  localparam int FILE_CASES = 14;
+  localparam int CASES = 16;
   localparam int BEAT_SLOTS = 2056;
   localparam int JOB_CYCLE_BOUND = 2360;
   localparam int FIRST_RESULT_CYCLE = 2076;
@@ -28,6 +29,8 @@
   localparam int CASE_ZERO_NEGATIVE = 11;
   localparam int CASE_CANCEL = 12;
   localparam int CASE_ALIGN = 13;
+  localparam int CASE_LAST_LOW = 14;
+  localparam int CASE_LAST_HIGH = 15;
 
   // Register addresses
   localparam logic [7:0] ADDR_CONTROL = 8'h00;
@@ -42,6 +45,7 @@
   localparam logic [31:0] STATUS_PENDING = 32'h2;
   localparam logic [31:0] STATUS_ABORTED = 32'h4;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
+  localparam logic [31:0] STATUS_NONFINITE = 32'h10;
 
   // Register constants
   localparam logic [31:0] SCALE_RESET = 32'h3F80_0000;
@@ -108,6 +112,7 @@
 
   // Run control
   string test_name = "workload";
+  string tests [$];
   int seed = 1;
   bit setup_done = 1'b0;
   int errors = 0;
@@ -157,13 +162,45 @@
   // Test cases
   string case_name [0:CASES-1] = '{"workload", "small_a", "small_b", "small_c", "special",
                                     "flush", "overflow", "scale_nan", "scale_inf", "scale_zero",
-                                    "zero_positive", "zero_negative", "cancel", "align"};
+                                    "zero_positive", "zero_negative", "cancel", "align", "last_low", "last_high"};
   logic [BEAT_BITS-1:0] operand_memory [0:CASES*BEAT_SLOTS-1];
   logic [63:0] result_memory [0:CASES*RESULT_BEATS-1];
   logic [31:0] descriptor_memory [0:1];
   logic [31:0] case_k [0:CASES-1];
   logic [31:0] case_scale [0:CASES-1];
   int case_beats [0:CASES-1];
+  bit case_nonfinite [0:CASES-1];
+
+  // Tell whether either half of a result beat has an all-ones exponent
+  function automatic bit beat_nonfinite(logic [63:0] beat);
+    return beat[30:23] == 8'hFF || beat[62:55] == 8'hFF;
+  endfunction
+
+  // Build a one-chunk job whose only non-finite result is in the last result beat
+  // Row 7 of A and one column of tile 12 hold 6 with scale 448 and all else is zero, so that
+  // C[7][column] is 115,605,504 and SCALE 2^127 overflows it to +inf while every zero stays +0.
+  // Result beat 255 carries C[7][50] in its low half and C[7][51] in its high half.
+  task automatic build_last_beat_case(int id, int column);
+    localparam logic [71:0] LARGEST_BLOCK = {8'h7E, 64'h7777_7777_7777_7777};
+    logic [BEAT_BITS-1:0] beat;
+    case_k[id] = 32'h0000_0010;
+    case_scale[id] = 32'h7F00_0000;
+    case_beats[id] = 16;
+    for (int index = 0; index < 16; index++) begin
+      beat = '0;
+      if (index == 6) begin
+        beat[72 + 72 * (column - 48) +: 72] = LARGEST_BLOCK;
+      end
+      if (index == 15) begin
+        beat[71:0] = LARGEST_BLOCK;
+      end
+      operand_memory[id * BEAT_SLOTS + index] = beat;
+    end
+    for (int index = 0; index < RESULT_BEATS; index++) begin
+      result_memory[id * RESULT_BEATS + index] = 64'h0;
+    end
+    result_memory[id * RESULT_BEATS + RESULT_BEATS - 1] = (column == 50) ? 64'h0000_0000_7F80_0000 : 64'h7F80_0000_0000_0000;
+  endtask
 
   // Load every case and check that each file is complete
   task automatic load_cases();
@@ -174,7 +211,7 @@
     for (int index = 0; index < CASES * RESULT_BEATS; index++) begin
       result_memory[index] = '1;
     end
-    for (int id = 0; id < CASES; id++) begin
+    for (int id = 0; id < FILE_CASES; id++) begin
       descriptor_memory[0] = '1;
       descriptor_memory[1] = '1;
       path = {"tests/cases/", case_name[id], "_desc.hex"};
@@ -210,6 +247,18 @@
       end
       $display("%t  loaded case %s: K %0d, SCALE %h, %0d beats", $realtime, case_name[id], case_k[id], case_scale[id], case_beats[id]);
     end
+    build_last_beat_case(CASE_LAST_LOW, 50);
+    build_last_beat_case(CASE_LAST_HIGH, 51);
+
+    // Mark the cases with a non-finite result
+    for (int id = 0; id < CASES; id++) begin
+      case_nonfinite[id] = 1'b0;
+      for (int beat = 0; beat < RESULT_BEATS; beat++) begin
+        if (beat_nonfinite(result_memory[id * RESULT_BEATS + beat])) begin
+          case_nonfinite[id] = 1'b1;
+        end
+      end
+    end
   endtask
 
   // Clock generators
@@ -305,6 +354,8 @@
   int start_taken_flushes = 0;
   bit start_rule_broken = 1'b0;
   real access_setup_edge = 0.0;
+  real access_data_edge = 0.0;
+  int unsigned access_data_count = 0;
 
   // Result sink state
   int sink_jobs [$];
@@ -326,6 +377,15 @@
   int results_checked = 0;
   int operand_stall_cycles = 0;
   int result_stall_cycles = 0;
+  int sink_last_stall = 0;
+  bit last_beat_held = 1'b0;
+
+  // NONFINITE model
+  bit job_nonfinite = 1'b0;
+  bit completion_nonfinite [$];
+  real last_result_time = -1.0;
+  int unsigned last_result_pclk = 0;
+  real nonfinite_clear_time = -1.0;
 
   // Stall every operand beat, and every other result beat of a job in turn
   function automatic int operand_stall_length(int serial, int position);
@@ -385,6 +445,7 @@
     id = sink_jobs[0];
     expected = result_memory[id * RESULT_BEATS + sink_beat];
     results_checked = results_checked + 1;
+    job_nonfinite = job_nonfinite | beat_nonfinite(transfer_data);
     if (transfer_data !== expected) begin
       report($sformatf("job %0d (%s) result beat %0d (y %0d, q %0d, x %0d): got %h, expected %h",
                        sink_serial, case_name[id], sink_beat, sink_beat / 64, (sink_beat / 4) % 16,
@@ -401,8 +462,14 @@
       sink_serial = sink_serial + 1;
       jobs_completed = jobs_completed + 1;
       completion_times.push_back($realtime);
-      $display("%t  job %0d (%s) complete in cycle %0d, %0d results checked", $realtime, sink_serial - 1,
-               case_name[id], clk_edges, results_checked);
+      completion_nonfinite.push_back(job_nonfinite);
+
+      // Note the last pclk edge before the transfer edge
+      last_result_time = $realtime - DRIVE_DELAY;
+      last_result_pclk = (pclk_rise_time > last_result_time) ? pclk_edges - 1 : pclk_edges;
+      $display("%t  job %0d (%s) complete in cycle %0d, %0d results checked%s", $realtime, sink_serial - 1,
+               case_name[id], clk_edges, results_checked, pick(job_nonfinite, ", non-finite", ""));
+      job_nonfinite = 1'b0;
     end
   endfunction
 
@@ -418,6 +485,7 @@
     sink_beat = 0;
     sink_armed = 1'b0;
     sink_stall = 0;
+    job_nonfinite = 1'b0;
     jobs_started = 0;
     jobs_fed = 0;
     ready_now = 1'b0;
@@ -518,6 +586,9 @@
     end
     if (sink_jobs.size() != 0 && !sink_armed) begin
       sink_stall = sink_stall_mode ? result_stall_length(sink_serial, sink_beat) : 0;
+      if (sink_beat == RESULT_BEATS - 1 && sink_last_stall > 0) begin
+        sink_stall = sink_last_stall;
+      end
       sink_armed = 1'b1;
     end
     ready = 1'b1;
@@ -534,6 +605,7 @@
     transfer_data = res_data;
     held_valid = res_valid && !ready && core_reset_seen;
     held_data = res_data;
+    last_beat_held = held_valid && sink_jobs.size() != 0 && sink_beat == RESULT_BEATS - 1;
     if (held_valid) begin
       result_stall_cycles = result_stall_cycles + 1;
     end
@@ -613,6 +685,11 @@
     end
     read_data = apb_prdata;
     error = apb_pslverr;
+    access_data_edge = $realtime - DRIVE_DELAY;
+    access_data_count = pclk_edges;
+    if (apb_pready && write && address[7:2] == ADDR_STATUS[7:2] && write_data[4]) begin
+      nonfinite_clear_time = access_data_edge;
+    end
     if (!apb_pready) begin
       report($sformatf("no apb_pready for the access to %02h", address));
       error = 1'b1;
@@ -670,10 +747,16 @@
     end
   endtask
 
+  // Judge NONFINITE in a STATUS read against the model and the other bits against the value given
   task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
     logic [31:0] data;
     apb_read(address, data);
-    if (data !== expected) begin
+    if (address[7:2] == ADDR_STATUS[7:2]) begin
+      if ((data & ~STATUS_NONFINITE) !== (expected & ~STATUS_NONFINITE)) begin
+        report($sformatf("%s: read %h from %02h, expected %h apart from NONFINITE", what, data, address, expected));
+      end
+      check_nonfinite(data, what);
+    end else if (data !== expected) begin
       report($sformatf("%s: read %h from %02h, expected %h", what, data, address, expected));
     end
   endtask
@@ -731,6 +814,9 @@
   endtask
 
   // Check JOBS against the jobs completed since presetn last rose
+  // A job whose last beat comes fewer than 16 clk cycles before rst_n falls may or may not be
+  // counted, so completions within 16 ns ahead of the fall are not required in the count.
+  localparam real COUNT_MARGIN_BEFORE_CORE_RESET = 16.0;
   real apb_reset_fall_time = -1.0;
   real apb_reset_rise_time = -1.0;
   int unsigned apb_rise_edge = 0;
@@ -751,7 +837,8 @@
     foreach (completion_times[index]) begin
       near_core_reset = 1'b0;
       foreach (core_reset_falls[fall]) begin
-        if (completion_times[index] > core_reset_falls[fall] - 2.0 && completion_times[index] < core_reset_falls[fall] + 8.0) begin
+        if (completion_times[index] > core_reset_falls[fall] - COUNT_MARGIN_BEFORE_CORE_RESET &&
+            completion_times[index] < core_reset_falls[fall] + 8.0) begin
           near_core_reset = 1'b1;
         end
       end
@@ -770,6 +857,71 @@
     end
   endtask
 
+  // Give the NONFINITE values that a read registered at sample_edge may return
+  // A non-finite job counts as certain only when its completion is clear of the read, the last
+  // clear of the bit, presetn and every core reset by the margins used for JOBS.
+  function automatic void nonfinite_bounds(input real sample_edge, output bit must, output bit may);
+    real done;
+    bit certain;
+    bit possible;
+    must = 1'b0;
+    may = 1'b0;
+    foreach (completion_times[index]) begin
+      if (!completion_nonfinite[index]) begin
+        continue;
+      end
+      done = completion_times[index];
+      certain = 1'b1;
+      possible = 1'b1;
+
+      // Count against the read
+      if (done > sample_edge) begin
+        possible = 1'b0;
+      end else if (done > sample_edge - 20.0) begin
+        certain = 1'b0;
+      end
+
+      // Count against the last write of bit 4
+      if (nonfinite_clear_time >= 0.0) begin
+        if (done < nonfinite_clear_time - 20.0) begin
+          possible = 1'b0;
+        end else if (done < nonfinite_clear_time - 4.0) begin
+          certain = 1'b0;
+        end
+      end
+
+      // Count against presetn
+      if (apb_reset_fall_time >= 0.0) begin
+        if (done < apb_reset_fall_time - 16.0) begin
+          possible = 1'b0;
+        end else if (done <= apb_reset_rise_time + 16.0 || apb_reset_rise_time < apb_reset_fall_time) begin
+          certain = 1'b0;
+        end
+      end
+
+      // Count against rst_n
+      foreach (core_reset_falls[fall]) begin
+        if (done > core_reset_falls[fall] - COUNT_MARGIN_BEFORE_CORE_RESET && done < core_reset_falls[fall] + 8.0) begin
+          certain = 1'b0;
+        end
+      end
+      must = must | (certain && possible);
+      may = may | possible;
+    end
+  endfunction
+
+  // Check bit 4 of a STATUS value read in the last access
+  function automatic void check_nonfinite(input logic [31:0] status, input string what);
+    bit must;
+    bit may;
+    nonfinite_bounds(access_data_edge, must, may);
+    if (status[4] && !may) begin
+      report($sformatf("%s: STATUS %h has NONFINITE set, but no non-finite job has been counted since it was cleared", what, status));
+    end else if (!status[4] && must) begin
+      report($sformatf("%s: STATUS %h has NONFINITE clear after a non-finite job was counted", what, status));
+    end
+  endfunction
+
   // Check that the array is idle and JOBS is right
   task automatic check_quiet(input logic [31:0] expected_status);
     pclk_wait(4);
@@ -851,6 +1003,7 @@
   task automatic start_up();
     rst_n = 1'b0;
     presetn = 1'b0;
+    apb_reset_fall_time = $realtime;
     pclk_wait(10);
     #(0.3 + 2.5 * random_fraction());
     if ((random_word() & 1) != 0) begin
@@ -946,9 +1099,10 @@
     read_check(ADDR_CONTROL, 32'h0, "CONTROL after presetn");
     read_check(ADDR_ID, ID_VALUE, "ID after presetn");
     apb_read(ADDR_STATUS, status);
-    if ((status & ~STATUS_BUSY) != 0) begin
+    if ((status & ~(STATUS_BUSY | STATUS_NONFINITE)) != 0) begin
       report($sformatf("STATUS reads %h after presetn, expected only BUSY at most", status));
     end
+    check_nonfinite(status, "STATUS after presetn");
     check_jobs_register();
   endtask
 
@@ -1238,9 +1392,10 @@
       read_check(ADDR_STATUS, STATUS_ABORTED, "STATUS after rst_n cancelled work");
     end else begin
       apb_read(ADDR_STATUS, status);
-      if ((status & ~STATUS_ABORTED) != 0) begin
+      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
         report($sformatf("STATUS reads %h after rst_n, expected nothing but ABORTED", status));
       end
+      check_nonfinite(status, "STATUS after rst_n");
     end
 
     // Clear ABORTED, which only a one in bit 2 does
@@ -1402,9 +1557,10 @@
       pclk_wait(4);
       apb_read(ADDR_STATUS, status);
       $display("%t  STATUS %h after both resets", $realtime, status);
-      if ((status & ~STATUS_ABORTED) != 0) begin
+      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
         report($sformatf("STATUS reads %h after both resets, expected nothing but ABORTED", status));
       end
+      check_nonfinite(status, "STATUS after both resets");
       apb_write(ADDR_STATUS, STATUS_ABORTED);
       check_registers_after_apb_reset(variant[0]);
       start_job(CASE_SMALL_C);
@@ -1591,7 +1747,10 @@
         end
         model_jobs_floor = data[15:0];
       end
-      4: if (data[31:4] != 0 || (data[1] && !data[0])) report($sformatf("STATUS reads %h", data));
+      4: begin
+        if (data[31:5] != 0 || (data[1] && !data[0])) report($sformatf("STATUS reads %h", data));
+        check_nonfinite(data, "random STATUS read");
+      end
       5: if (data !== 32'h0) report($sformatf("CONTROL reads %h", data));
       6: if (data !== 32'h0 || !error) report($sformatf("read of unmapped %02h returned %h, apb_pslverr %0d", address, data, error));
       7: if (!error) model_k = {16'h0, value[15:4], 4'h0};
@@ -1821,9 +1980,10 @@
         read_check(ADDR_STATUS, STATUS_ABORTED, "STATUS after rst_n cancelled work");
       end else begin
         apb_read(ADDR_STATUS, data);
-        if ((data & ~STATUS_ABORTED) != 0) begin
+        if ((data & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
           report($sformatf("STATUS reads %h after rst_n, expected nothing but ABORTED", data));
         end
+        check_nonfinite(data, "STATUS after rst_n");
       end
       apb_write(ADDR_STATUS, STATUS_ABORTED);
       check_quiet(32'h0);
@@ -2138,14 +2298,494 @@
       wait_jobs_done(5000.0);
       pclk_wait(4);
       apb_read(ADDR_STATUS, status);
-      if ((status & ~STATUS_ABORTED) != 0) begin
+      if ((status & ~(STATUS_ABORTED | STATUS_NONFINITE)) != 0) begin
         report($sformatf("STATUS reads %h after both resets, expected nothing but ABORTED", status));
       end
+      check_nonfinite(status, "STATUS after both resets");
       apb_write(ADDR_STATUS, STATUS_ABORTED);
       check_quiet(32'h0);
     end
   endtask
 
+  // Read STATUS and compare every bit, NONFINITE included
+  task automatic status_exact(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    apb_read(ADDR_STATUS, data);
+    if (data !== expected) begin
+      report($sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
+    end
+    check_nonfinite(data, what);
+  endtask
+
+  // Read JOBS and STATUS in turn, as software does, until JOBS counts the next job
+  // A STATUS read that follows a JOBS value holding the job must show the job's flag, and a JOBS
+  // read that follows a newly set flag must hold the job. Reads made entirely while the sink holds
+  // the job's last beat must show neither.
+  task automatic watch_count(input bit flag_before, input bit job_flag, input real limit_ns, output int held_reads);
+    logic [31:0] jobs;
+    logic [31:0] status;
+    logic [15:0] jobs_before;
+    bit counted;
+    bit flagged;
+    bit held;
+    real deadline;
+    apb_read(ADDR_JOBS, jobs);
+    jobs_before = jobs[15:0];
+    counted = 1'b0;
+    flagged = flag_before;
+    held_reads = 0;
+    deadline = $realtime + limit_ns;
+    while (!counted && $realtime < deadline) begin
+      held = last_beat_held;
+      apb_read(ADDR_JOBS, jobs);
+      held = held && last_beat_held;
+      if (jobs[15:0] == jobs_before + 16'd1) begin
+        counted = 1'b1;
+      end else if (jobs[15:0] != jobs_before) begin
+        report($sformatf("JOBS reads %0d while one job completes after %0d", jobs[15:0], jobs_before));
+      end
+      if (!counted && flagged && !flag_before) begin
+        report($sformatf("NONFINITE read set before JOBS counted the job (JOBS %0d after it)", jobs[15:0]));
+      end
+      if (held && counted) begin
+        report("JOBS counted the job while the sink held its last beat");
+      end
+      held = last_beat_held;
+      apb_read(ADDR_STATUS, status);
+      held = held && last_beat_held;
+      flagged = status[4];
+      if ((status & ~(STATUS_BUSY | STATUS_PENDING | STATUS_NONFINITE)) != 0) begin
+        report($sformatf("STATUS reads %h while a job completes", status));
+      end
+      if (counted && status[4] != (flag_before | job_flag)) begin
+        report($sformatf("JOBS reads %0d with the job counted, but the next STATUS read has NONFINITE %0d", jobs[15:0], status[4]));
+      end
+      if (held) begin
+        held_reads = held_reads + 1;
+        if (status[4] != flag_before) begin
+          report("NONFINITE changed while the sink held the job's last beat");
+        end
+      end
+    end
+    if (!counted) begin
+      report($sformatf("JOBS did not count the job within %0.0f ns", limit_ns));
+    end
+  endtask
+
+  // Run one job, follow its count and check STATUS once it has drained
+  task automatic run_watched(input int id, input bit flag_before, output int held_reads);
+    queue_job(id);
+    start_job(id);
+    $display("%t  started %s (%s), NONFINITE %0d before", $realtime, case_name[id],
+             pick(case_nonfinite[id], "non-finite", "finite"), flag_before);
+    watch_count(flag_before, case_nonfinite[id], 5000.0, held_reads);
+    wait_jobs_done(5000.0);
+    pclk_wait(4);
+    status_exact((flag_before || case_nonfinite[id]) ? STATUS_NONFINITE : 32'h0, {"STATUS after ", case_name[id]});
+  endtask
+
+  // Run two jobs back to back and follow both counts
+  task automatic run_pair_watched(input int first, input int second, input bit flag_before);
+    int held_reads;
+    bit flag_between;
+    queue_job(first);
+    queue_job(second);
+    start_job(first);
+    wait_pending_clear();
+    start_job(second);
+    $display("%t  started %s and %s back to back, NONFINITE %0d before", $realtime, case_name[first],
+             case_name[second], flag_before);
+    flag_between = flag_before || case_nonfinite[first];
+    watch_count(flag_before, case_nonfinite[first], 5000.0, held_reads);
+    watch_count(flag_between, case_nonfinite[second], 5000.0, held_reads);
+    wait_jobs_done(5000.0);
+    pclk_wait(4);
+    status_exact((flag_between || case_nonfinite[second]) ? STATUS_NONFINITE : 32'h0,
+                 {"STATUS after ", case_name[first], " and ", case_name[second]});
+  endtask
+
+  // Clear NONFINITE and ABORTED and check that STATUS reads zero
+  task automatic clear_status();
+    apb_write(ADDR_STATUS, STATUS_NONFINITE | STATUS_ABORTED);
+    status_exact(32'h0, "STATUS after clearing NONFINITE and ABORTED");
+  endtask
+
+  // Run one job alone with at most one access whose setup cycle ends at a given pclk edge
+  // Kind 0 makes no access, kind 1 reads JOBS and kind 2 writes 00000010 to STATUS. The edge is
+  // offset pclk edges after the last edge before the last result beat, which lies lead edges
+  // after the START's setup edge.
+  task automatic sweep_job(input int id, input int kind, input int offset, input int unsigned lead,
+                           output logic [31:0] data, output real span, output int unsigned last_lead);
+    int unsigned start_edge;
+    int unsigned access_edge;
+    int waits;
+    bit error;
+    real start_time;
+    clear_status();
+    queue_job(id);
+    program_job(id);
+    apb_write(ADDR_CONTROL, 32'h1);
+    start_edge = access_data_count;
+    start_time = access_data_edge;
+    data = 32'h0;
+    if (kind != 0) begin
+      access_edge = start_edge + lead + offset;
+      while (pclk_edges + 1 < access_edge) begin
+        pclk_wait(1);
+      end
+      apb_access(kind == 2, (kind == 2) ? ADDR_STATUS : ADDR_JOBS, STATUS_NONFINITE, 4, data, error, waits);
+      if (access_data_count != access_edge || error || waits != 0) begin
+        report($sformatf("sweep access at edge %0d of the job ended at edge %0d, apb_pslverr %0d", lead + offset,
+                         access_data_count - start_edge, error));
+      end
+    end
+    wait_jobs_done(5000.0);
+    span = last_result_time - start_time;
+    last_lead = last_result_pclk - start_edge;
+    pclk_wait(8);
+    if (kind == 2) begin
+      apb_read(ADDR_STATUS, data);
+    end
+  endtask
+
+  // Sweep a JOBS read and a NONFINITE clear over the pclk edges around the count
+  // The job and the clocks repeat exactly, so a read and a clear at the same offset meet the
+  // same count edge. The flag must survive the clear exactly when the read saw the old count.
+  task automatic sweep_clear_against_count();
+    localparam int FIRST_OFFSET = -1;
+    localparam int LAST_OFFSET = 8;
+    bit old_count [FIRST_OFFSET:LAST_OFFSET];
+    bit kept [FIRST_OFFSET:LAST_OFFSET];
+    bit old_again;
+    int unsigned lead;
+    int unsigned last_lead;
+    int threshold;
+    int mismatches;
+    real reference_span;
+    real span;
+    logic [31:0] jobs_before;
+    logic [31:0] data;
+
+    // Calibrate the job
+    sweep_job(CASE_SCALE_NAN, 0, 0, 0, data, reference_span, lead);
+    $display("%t  sweep job: last result beat %0.3f ns after the START's setup edge, after pclk edge %0d of the job",
+             $realtime, reference_span, lead);
+
+    // Read JOBS, clear NONFINITE, then read JOBS again at every offset
+    threshold = LAST_OFFSET + 1;
+    mismatches = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+        apb_read(ADDR_JOBS, jobs_before);
+        sweep_job(CASE_SCALE_NAN, (pass == 1) ? 2 : 1, offset, lead, data, span, last_lead);
+        if (span < reference_span - 0.0005 || span > reference_span + 0.0005 || last_lead != lead) begin
+          report($sformatf("sweep job not cycle-identical: last result beat %0.3f ns and %0d edges after START, first run %0.3f ns and %0d",
+                           span, last_lead, reference_span, lead));
+        end
+        if (pass == 1) begin
+          kept[offset] = data[4];
+          continue;
+        end
+        if (data[15:0] != jobs_before[15:0] && data[15:0] != jobs_before[15:0] + 16'd1) begin
+          report($sformatf("JOBS read %0d at offset %0d, expected %0d or %0d", data[15:0], offset, jobs_before[15:0], jobs_before[15:0] + 1));
+        end
+        if (pass == 0) begin
+          old_count[offset] = data[15:0] == jobs_before[15:0];
+          if (!old_count[offset] && threshold > offset) begin
+            threshold = offset;
+          end
+        end else begin
+          old_again = data[15:0] == jobs_before[15:0];
+          if (old_again != old_count[offset]) begin
+            report($sformatf("JOBS read at offset %0d gave the %s count in the first pass and the %s count in the second",
+                             offset, pick(old_count[offset], "old", "new"), pick(old_again, "old", "new")));
+          end
+        end
+      end
+    end
+
+    // Compare the clear with the count at each offset
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+      $display("%t  offset %0d: JOBS read returns the %s count, clear %s NONFINITE", $realtime, offset,
+               pick(old_count[offset], "old", "new"), pick(kept[offset], "leaves", "clears"));
+      if (old_count[offset] != (offset < threshold)) begin
+        report($sformatf("JOBS read at offset %0d returns the %s count against a threshold at %0d", offset,
+                         pick(old_count[offset], "old", "new"), threshold));
+      end
+      if (kept[offset] != old_count[offset]) begin
+        report($sformatf("a clear at offset %0d %s NONFINITE, but a JOBS read there returns the %s count",
+                         offset, pick(kept[offset], "leaves", "clears"), pick(old_count[offset], "old", "new")));
+      end
+    end
+    if (threshold <= FIRST_OFFSET || threshold > LAST_OFFSET) begin
+      report($sformatf("the JOBS count falls outside the sweep of offsets %0d to %0d", FIRST_OFFSET, LAST_OFFSET));
+    end
+    $display("%t  sweep: JOBS counts the job in the setup cycle of offset %0d", $realtime, threshold - 1);
+  endtask
+
+  // Set, clear and sweep NONFINITE with jobs that drain freely or stall on their last beat
+  task automatic test_nonfinite();
+    int held_reads;
+    start_up();
+    status_exact(32'h0, "STATUS before the first job");
+
+    // Set the flag with a NaN scale
+    run_watched(CASE_SCALE_NAN, 1'b0, held_reads);
+
+    // Clear it with bit 4 alone
+    apb_write(ADDR_STATUS, 32'h0);
+    status_exact(STATUS_NONFINITE, "STATUS after writing 00000000");
+    apb_write(ADDR_STATUS, ~(STATUS_NONFINITE | STATUS_ABORTED));
+    status_exact(STATUS_NONFINITE, "STATUS after writing ones to every bit but 2 and 4");
+    apb_write(ADDR_STATUS, STATUS_NONFINITE);
+    status_exact(32'h0, "STATUS after writing 00000010");
+    read_check(ADDR_JOBS, 32'd1, "JOBS after clearing NONFINITE");
+
+    // Set it with a product that overflows, then run a finite job
+    run_watched(CASE_OVERFLOW, 1'b0, held_reads);
+    apb_write(ADDR_STATUS, STATUS_NONFINITE);
+    status_exact(32'h0, "STATUS after clearing NONFINITE");
+    run_watched(CASE_SMALL_A, 1'b0, held_reads);
+
+    // Run finite and non-finite jobs back to back in both orders
+    run_pair_watched(CASE_SCALE_INF, CASE_SMALL_C, 1'b0);
+    clear_status();
+    run_pair_watched(CASE_SMALL_C, CASE_SPECIAL, 1'b0);
+    run_pair_watched(CASE_SMALL_C, CASE_SMALL_A, 1'b1);
+    clear_status();
+
+    // Hold the sink on the last beat, the only one with an infinity
+    sink_last_stall = 60;
+    run_watched(CASE_LAST_LOW, 1'b0, held_reads);
+    $display("%t  %0d STATUS reads while the last beat was held", $realtime, held_reads);
+    if (held_reads == 0) begin
+      report("no STATUS read fell inside the hold of the last beat");
+    end
+    clear_status();
+    sink_last_stall = 0;
+    run_watched(CASE_LAST_HIGH, 1'b0, held_reads);
+    clear_status();
+    sink_last_stall = 60;
+    run_watched(CASE_SMALL_C, 1'b0, held_reads);
+    sink_last_stall = 0;
+    read_check(ADDR_JOBS, 32'd12, "JOBS after twelve jobs");
+
+    // Clear in the cycle of the count
+    sweep_clear_against_count();
+    check_quiet(32'h0);
+  endtask
+
+  // Poll STATUS through CORE_RESET and check the first read after it clears
+  task automatic first_status_after_core_reset(input logic [31:0] expected);
+    logic [31:0] status;
+    bit seen;
+    int reads;
+    seen = 1'b0;
+    reads = 0;
+    do begin
+      apb_read(ADDR_STATUS, status);
+      reads = reads + 1;
+      if ((status & STATUS_CORE_RESET) != 0) begin
+        seen = 1'b1;
+      end
+    end while (!(seen && (status & STATUS_CORE_RESET) == 0) && reads < 200);
+    if (!seen) begin
+      report("CORE_RESET never read high after rst_n");
+    end else if ((status & STATUS_CORE_RESET) != 0) begin
+      report("CORE_RESET did not clear after rst_n");
+    end
+    if (status !== expected) begin
+      report($sformatf("first STATUS read after CORE_RESET cleared returned %h, expected %h", status, expected));
+    end
+    check_nonfinite(status, "first STATUS read after CORE_RESET");
+  endtask
+
+  // Assert each reset alone while a non-finite job runs or has just drained
+  task automatic test_nonfinite_reset();
+    int held_reads;
+    int target;
+    int length;
+    int pulses;
+    int flushes;
+    int completed;
+    int counted_count;
+    int lost_count;
+    int job;
+    int unsigned start_edge;
+    int waits;
+    bit flag_before;
+    bit counted;
+    bit transferred;
+    bit error;
+    bit read_status;
+    logic [31:0] jobs_before;
+    logic [31:0] jobs;
+    logic [31:0] status;
+    logic [31:0] data;
+    start_up();
+
+    // rst_n after some of the job's NaN results have drained
+    for (int iteration = 0; iteration < 4; iteration++) begin
+      shift_pclk_phase();
+      flag_before = iteration % 2 == 1;
+      if (flag_before) begin
+        run_watched(CASE_SCALE_INF, 1'b0, held_reads);
+      end
+      apb_read(ADDR_JOBS, jobs_before);
+      queue_job(CASE_SCALE_NAN);
+      start_job(CASE_SCALE_NAN);
+      target = random_range(1, RESULT_BEATS - 8);
+      length = (iteration < 2) ? 8 : random_range(9, 24);
+      pulses = core_reset_pulses;
+      flushes = core_reset_flushes;
+      fork
+        begin
+          while (sink_beat < target) begin
+            @(posedge clk);
+            #(DRIVE_DELAY);
+          end
+          $display("%t  rst_n falls after %0d NaN results of the job", $realtime, sink_beat);
+          pulse_core_reset(length);
+          restart_source(CASE_SMALL_C, iteration >= 2, flushes);
+        end
+      join_none
+      while (core_reset_pulses == pulses) begin
+        pclk_wait(1);
+      end
+      first_status_after_core_reset(STATUS_ABORTED | (flag_before ? STATUS_NONFINITE : 32'h0));
+      read_check(ADDR_JOBS, jobs_before, "JOBS after rst_n aborted the job");
+
+      // Clear NONFINITE and ABORTED apart or in one write
+      if (flag_before) begin
+        apb_write(ADDR_STATUS, STATUS_NONFINITE | STATUS_ABORTED);
+        status_exact(32'h0, "STATUS after writing 00000014");
+      end else begin
+        apb_write(ADDR_STATUS, STATUS_NONFINITE);
+        status_exact(STATUS_ABORTED, "STATUS after writing 00000010 with ABORTED set");
+        apb_write(ADDR_STATUS, STATUS_ABORTED);
+        status_exact(32'h0, "STATUS after writing 00000004");
+      end
+
+      // Run the next job from beat 0
+      start_job(CASE_SMALL_C);
+      wait_jobs_done(5000.0);
+      pclk_wait(4);
+      status_exact(32'h0, "STATUS after the job that followed rst_n");
+      read_check(ADDR_JOBS, jobs_before + 1, "JOBS after the job that followed rst_n");
+    end
+
+    // rst_n in each clk cycle around the last result beat
+    counted_count = 0;
+    lost_count = 0;
+    for (int point = 0; point < 16; point++) begin
+      shift_pclk_phase();
+      clear_status();
+      apb_read(ADDR_JOBS, jobs_before);
+      completed = jobs_completed;
+      queue_job(CASE_SCALE_NAN);
+      start_job(CASE_SCALE_NAN);
+      pulses = core_reset_pulses;
+      fork
+        begin
+          while (sink_beat < RESULT_BEATS - 4) begin
+            @(posedge clk);
+            #(DRIVE_DELAY);
+          end
+          repeat (point) @(posedge clk);
+          #(DRIVE_DELAY);
+          pulse_core_reset(8);
+        end
+      join_none
+      while (core_reset_pulses == pulses) begin
+        pclk_wait(1);
+      end
+      wait_core_reset_clear();
+      pclk_wait(4);
+      apb_read(ADDR_JOBS, jobs);
+      apb_read(ADDR_STATUS, status);
+      check_nonfinite(status, "STATUS after rst_n near the last beat");
+      transferred = jobs_completed != completed;
+      counted = jobs[15:0] == jobs_before[15:0] + 16'd1;
+      $display("%t  rst_n falls %s: JOBS %s the job, NONFINITE %0d", $realtime,
+               transferred ? $sformatf("at %0.2f ns from the last beat", core_reset_fall_time - last_result_time) :
+                             "before the last beat could be transferred",
+               pick(counted, "counts", "does not count"), status[4]);
+      if (!counted && jobs[15:0] != jobs_before[15:0]) begin
+        report($sformatf("JOBS reads %0d after %0d and one job", jobs[15:0], jobs_before[15:0]));
+      end
+      if (counted && !transferred) begin
+        report("JOBS counts a job whose last beat was never transferred");
+      end
+      if (status[4] != counted) begin
+        report($sformatf("JOBS %s the non-finite job, but NONFINITE reads %0d", pick(counted, "counts", "does not count"), status[4]));
+      end
+      if (counted) begin
+        counted_count = counted_count + 1;
+      end else begin
+        lost_count = lost_count + 1;
+      end
+
+      // Check that neither changes later
+      pclk_wait(20);
+      read_check(ADDR_JOBS, jobs, "JOBS some time after rst_n");
+      apb_read(ADDR_STATUS, data);
+      if (data[4] != status[4]) begin
+        report($sformatf("NONFINITE changed from %0d to %0d after rst_n", status[4], data[4]));
+      end
+    end
+    $display("%t  rst_n around the last beat: %0d jobs counted, %0d not", $realtime, counted_count, lost_count);
+    if (counted_count == 0 || lost_count == 0) begin
+      report("the rst_n points around the last beat did not give both outcomes");
+    end
+
+    // presetn while a job streams or drains, with the first access in the first cycle after it
+    for (int iteration = 0; iteration < 4; iteration++) begin
+      shift_pclk_phase();
+      job = (iteration % 2 == 0) ? CASE_SPECIAL : CASE_SMALL_A;
+      read_status = iteration == 0 || iteration == 3;
+      clear_status();
+      run_watched(CASE_SCALE_NAN, 1'b0, held_reads);
+      queue_job(job);
+      start_job(job);
+      while (!(sink_jobs.size() != 0 && ((iteration < 2) ? (source_jobs.size() != 0 && source_beat > 4) : (sink_beat > 4)))) begin
+        pclk_wait(1);
+      end
+      $display("%t  presetn falls at beat %0d of %s and result %0d", $realtime, source_beat, case_name[job], sink_beat);
+      #(0.2 + 3.4 * random_fraction());
+      avoid_clock_edges();
+      hold_apb_reset((iteration < 2) ? 8 : random_range(9, 16));
+      pclk_wait(1);
+      start_edge = pclk_edges;
+      apb_access(1'b0, read_status ? ADDR_STATUS : ADDR_JOBS, random_word(), 4, data, error, waits);
+      if (waits != waits_after_apb_reset(start_edge) || error) begin
+        report($sformatf("first access after presetn: %0d cycles late, expected %0d, apb_pslverr %0d", waits,
+                         waits_after_apb_reset(start_edge), error));
+      end
+      if (read_status && (data & ~STATUS_BUSY) != 0) begin
+        report($sformatf("first STATUS read after presetn returned %h, expected only BUSY at most", data));
+      end
+      if (!read_status && data !== 32'h0) begin
+        report($sformatf("first JOBS read after presetn returned %h, expected 0", data));
+      end
+      read_check(ADDR_JOBS, 32'h0, "JOBS after presetn");
+      apb_read(ADDR_STATUS, status);
+      if ((status & ~STATUS_BUSY) != 0) begin
+        report($sformatf("STATUS reads %h after presetn, expected only BUSY at most", status));
+      end
+
+      // Count the job from zero once it completes
+      wait_jobs_done(5000.0);
+      if (completion_times[$] < apb_reset_rise_time + 20.0) begin
+        report($sformatf("%s completed %0.2f ns after presetn rose, too early for this check", case_name[job],
+                         completion_times[$] - apb_reset_rise_time));
+      end
+      pclk_wait(4);
+      read_check(ADDR_JOBS, 32'd1, "JOBS after the job that ran through presetn");
+      status_exact(case_nonfinite[job] ? STATUS_NONFINITE : 32'h0, {"STATUS after ", case_name[job], " ran through presetn"});
+    end
+    clear_status();
+  endtask
+
   // Select the test, run it under the watchdog and give the verdict
   initial begin : main
     $timeformat(-9, 2, " ns", 12);
@@ -2161,44 +2801,164 @@
     end
     $display("%t  test %s, seed %0d", $realtime, test_name, seed);
     load_cases();
-    if (test_name == "core_reset" || test_name == "apb_reset" || test_name == "both_reset" || test_name == "start_sweep" ||
-        test_name == "reset_traffic" || test_name == "reset_exchange") begin
-      pclk_phase = 0.2 + 3.6 * random_fraction();
-    end
-    case (test_name)
-      "workload": watchdog_ns = 30000.0;
-      "stalls": watchdog_ns = 60000.0;
-      "special": watchdog_ns = 30000.0;
-      "back_to_back": watchdog_ns = 40000.0;
-      "registers": watchdog_ns = 20000.0;
-      "window": watchdog_ns = 40000.0;
-      "core_reset": watchdog_ns = 60000.0;
-      "apb_reset": watchdog_ns = 40000.0;
-      "both_reset": watchdog_ns = 40000.0;
-      "start_sweep": watchdog_ns = 60000.0;
-      "reset_traffic": watchdog_ns = 60000.0;
-      "reset_exchange": watchdog_ns = 100000.0;
-      default: report($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Split a list of tests joined by '+', which run one after another
+    tests.delete();
+    begin
+      int first = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name[index] == "+") begin
+          tests.push_back(test_name.substr(first, index - 1));
+          first = index + 1;
+        end
+      end
+    end
+    watchdog_ns = 0.0;
+    foreach (tests[index]) begin
+      if (tests[index] == "core_reset" || tests[index] == "apb_reset" || tests[index] == "both_reset" ||
+          tests[index] == "start_sweep" || tests[index] == "reset_traffic" || tests[index] == "reset_exchange" ||
+          tests[index] == "nonfinite" || tests[index] == "nonfinite_reset") begin
+        pclk_phase = 0.2 + 3.6 * random_fraction();
+      end
+      case (tests[index])
+        "workload": watchdog_ns += 30000.0;
+        "stalls": watchdog_ns += 60000.0;
+        "special": watchdog_ns += 30000.0;
+        "back_to_back": watchdog_ns += 40000.0;
+        "registers": watchdog_ns += 20000.0;
+        "window": watchdog_ns += 40000.0;
+        "core_reset": watchdog_ns += 60000.0;
+        "apb_reset": watchdog_ns += 40000.0;
+        "both_reset": watchdog_ns += 40000.0;
+        "start_sweep": watchdog_ns += 60000.0;
+        "reset_traffic": watchdog_ns += 60000.0;
+        "reset_exchange": watchdog_ns += 100000.0;
+        "nonfinite": watchdog_ns += 60000.0;
+        "nonfinite_reset": watchdog_ns += 60000.0;
+        default: report($sformatf("unknown test %s", tests[index]));
+      endcase
+    end
     setup_done = 1'b1;
-    case (test_name)
-      "workload": test_workload();
-      "stalls": test_stalls();
-      "special": test_special();
-      "back_to_back": test_back_to_back();
-      "registers": test_registers();
-      "window": test_window();
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "both_reset": test_both_reset();
-      "start_sweep": test_start_sweep();
-      "reset_traffic": test_reset_traffic();
-      "reset_exchange": test_reset_exchange();
-      default: ;
-    endcase
+    foreach (tests[index]) begin
+      $display("%t  running %s", $realtime, tests[index]);
+      case (tests[index])
+        "workload": run_apart(1);
+        "stalls": run_apart(2);
+        "special": run_apart(3);
+        "back_to_back": run_apart(4);
+        "registers": run_apart(5);
+        "window": run_apart(6);
+        "core_reset": run_apart(7);
+        "apb_reset": run_apart(8);
+        "both_reset": run_apart(9);
+        "start_sweep": run_apart(10);
+        "reset_traffic": run_apart(11);
+        "reset_exchange": run_apart(12);
+        "nonfinite": run_apart(13);
+        "nonfinite_reset": run_apart(14);
+        default: ;
+      endcase
+    end
     finish_run();
   end
 
+  // Run each test in a process of its own
+  // The Verilator build copies every task that a process calls into that process's code. With
+  // all tests in the main process, the NONFINITE tests doubled its code and took four times as
+  // long to compile.
+  int apart_test = 0;
+  int apart_done = 0;
+
+  task automatic run_apart(int code);
+    apart_test = code;
+    wait (apart_done == code);
+    apart_test = 0;
+  endtask
+
+  initial begin : workload_process
+    wait (apart_test == 1);
+    test_workload();
+    apart_done = 1;
+  end
+
+  initial begin : stalls_process
+    wait (apart_test == 2);
+    test_stalls();
+    apart_done = 2;
+  end
+
+  initial begin : special_process
+    wait (apart_test == 3);
+    test_special();
+    apart_done = 3;
+  end
+
+  initial begin : back_to_back_process
+    wait (apart_test == 4);
+    test_back_to_back();
+    apart_done = 4;
+  end
+
+  initial begin : registers_process
+    wait (apart_test == 5);
+    test_registers();
+    apart_done = 5;
+  end
+
+  initial begin : window_process
+    wait (apart_test == 6);
+    test_window();
+    apart_done = 6;
+  end
+
+  initial begin : core_reset_process
+    wait (apart_test == 7);
+    test_core_reset();
+    apart_done = 7;
+  end
+
+  initial begin : apb_reset_process
+    wait (apart_test == 8);
+    test_apb_reset();
+    apart_done = 8;
+  end
+
+  initial begin : both_reset_process
+    wait (apart_test == 9);
+    test_both_reset();
+    apart_done = 9;
+  end
+
+  initial begin : start_sweep_process
+    wait (apart_test == 10);
+    test_start_sweep();
+    apart_done = 10;
+  end
+
+  initial begin : reset_traffic_process
+    wait (apart_test == 11);
+    test_reset_traffic();
+    apart_done = 11;
+  end
+
+  initial begin : reset_exchange_process
+    wait (apart_test == 12);
+    test_reset_exchange();
+    apart_done = 12;
+  end
+
+  initial begin : nonfinite_process
+    wait (apart_test == 13);
+    test_nonfinite();
+    apart_done = 13;
+  end
+
+  initial begin : nonfinite_reset_process
+    wait (apart_test == 14);
+    test_nonfinite_reset();
+    apart_done = 14;
+  end
+
   // Stop a run that hangs
   initial begin : watchdog
     wait (setup_done);
