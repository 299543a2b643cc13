diff -ruN a/rtl/dpa_apb_regs.sv b/rtl/dpa_apb_regs.sv
--- a/rtl/dpa_apb_regs.sv
+++ b/rtl/dpa_apb_regs.sv
@@ -23,7 +23,8 @@
   input  logic        busy_sync,
   input  logic        busy_recent,
   input  logic        resetting_sync,
-  input  logic        done_event
+  input  logic        done_event,
+  input  logic        job_nonfinite
 );
 
   localparam logic [31:0] IDENTIFIER = {16'h4C42, 8'(COLUMNS), 8'h01};
@@ -35,6 +36,7 @@
   logic [31:0] scale_q;
   logic        pending_q;
   logic        aborted_q;
+  logic        nonfinite_q;
   logic [15:0] jobs_q;
   logic [1:0]  outstanding_q;
   logic        setup;
@@ -46,13 +48,14 @@
   logic        write_k;
   logic        write_scale;
   logic        clear_aborted;
+  logic        clear_nonfinite;
   logic        abort;
 
   // Take any selected cycle with pready low as the setup cycle
   assign setup = apb_psel & ~pready_q;
   assign word = apb_paddr[7:2];
   assign mapped = word <= 6'd5;
-  assign status = {28'd0, resetting_sync, aborted_q, pending_q, pending_q | busy_sync};
+  assign status = {27'd0, nonfinite_q, resetting_sync, aborted_q, pending_q, pending_q | busy_sync};
 
   // Check the access for errors
   always_comb begin
@@ -85,6 +88,7 @@
   assign write_k = setup & apb_pwrite & (word == 6'd2) & ~error;
   assign write_scale = setup & apb_pwrite & (word == 6'd3) & ~error;
   assign clear_aborted = setup & apb_pwrite & (word == 6'd1) & apb_pwdata[2];
+  assign clear_nonfinite = setup & apb_pwrite & (word == 6'd1) & apb_pwdata[4];
   assign abort = resetting_sync & (pending_q | busy_recent | (outstanding_q != 2'd0));
 
   // Register the response in the setup cycle
@@ -159,6 +163,20 @@
 
   assign pending = pending_q;
 
+  // Flag a counted job that returned a NaN or an infinity
+  // job_nonfinite is a clk register, read only when done_event counts its job. It was
+  // loaded one clk cycle before the job-done toggle, which reaches done_event through
+  // three pclk registers, and holds until the next job's last result beat.
+  always_ff @(posedge pclk) begin
+    if (!apb_reset_n) begin
+      nonfinite_q <= 1'b0;
+    end else if (done_event && job_nonfinite) begin
+      nonfinite_q <= 1'b1;
+    end else if (clear_nonfinite) begin
+      nonfinite_q <= 1'b0;
+    end
+  end
+
   // Count completed jobs
   always_ff @(posedge pclk) begin
     if (!apb_reset_n) begin
diff -ruN a/rtl/dpa_result_fifo.sv b/rtl/dpa_result_fifo.sv
--- a/rtl/dpa_result_fifo.sv
+++ b/rtl/dpa_result_fifo.sv
@@ -12,7 +12,8 @@
   output logic [63:0] res_data,
   input  logic        res_ready,
   output logic        credit_return,
-  output logic        job_done
+  output logic        job_done,
+  output logic        job_nonfinite
 );
 
   logic [63:0] entry_data [RESULT_ENTRIES];
@@ -32,6 +33,10 @@
   logic [7:0]  beat_q;
   logic        credit_return_q;
   logic        job_done_q;
+  logic        last_pop;
+  logic        beat_nonfinite_q;
+  logic        job_seen_q;
+  logic        job_nonfinite_q;
 
   // Write every result to an entry, and read it back at once when nothing waits
   // The entry gates and the output gate then open on registers alone, because
@@ -114,7 +119,7 @@
     end else begin
       pop_q <= pop;
       credit_return_q <= pop;
-      job_done_q <= pop_q & (beat_q == 8'd255);
+      job_done_q <= last_pop;
       if (pop_q) begin
         beat_q <= beat_q + 8'd1;
       end
@@ -124,4 +129,32 @@
   assign credit_return = credit_return_q;
   assign job_done = job_done_q;
 
+  // Flag the job's results that are NaN or infinite
+  // Each beat's flag is registered beside pop_q, and the job's flag is loaded at the
+  // edge that raises job_done. It has no reset and holds until the next job's last beat,
+  // so the APB side can sample it behind the synchronized job-done toggle.
+  assign last_pop = pop_q & (beat_q == 8'd255);
+
+  always_ff @(posedge clk) begin
+    beat_nonfinite_q <= (&res_data_q[30:23]) | (&res_data_q[62:55]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      job_seen_q <= 1'b0;
+    end else if (last_pop) begin
+      job_seen_q <= 1'b0;
+    end else if (pop_q && beat_nonfinite_q) begin
+      job_seen_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_n && last_pop) begin
+      job_nonfinite_q <= job_seen_q | beat_nonfinite_q;
+    end
+  end
+
+  assign job_nonfinite = job_nonfinite_q;
+
 endmodule
diff -ruN a/rtl/dpa_top.sv b/rtl/dpa_top.sv
--- a/rtl/dpa_top.sv
+++ b/rtl/dpa_top.sv
@@ -51,6 +51,7 @@
   logic                          accept;
   logic                          core_busy;
   logic                          job_done;
+  logic                          job_nonfinite;
 
   logic                          job_start;
   logic [15:0]                   job_beats;
@@ -159,7 +160,8 @@
     .busy_sync        (busy_sync),
     .busy_recent      (busy_recent),
     .resetting_sync   (resetting_sync),
-    .done_event       (done_event)
+    .done_event       (done_event),
+    .job_nonfinite    (job_nonfinite)
   );
 
   // Crossing between pclk and clk
@@ -362,7 +364,8 @@
     .res_data      (res_data),
     .res_ready     (res_ready),
     .credit_return (credit_return),
-    .job_done      (job_done)
+    .job_done      (job_done),
+    .job_nonfinite (job_nonfinite)
   );
 
   // Tie the chains of the top's own registers until they are stitched
