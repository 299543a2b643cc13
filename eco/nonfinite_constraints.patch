diff -ruN a/constraints/dpa_top_func.sdc b/constraints/dpa_top_func.sdc
--- a/constraints/dpa_top_func.sdc
+++ b/constraints/dpa_top_func.sdc
@@ -85,7 +85,7 @@
 set_false_path -hold -from [get_ports {rst_n presetn}]
 
 # Clock-domain crossings
-# Every path between clk and pclk ends in a two-flop synchronizer, or in the descriptor copy that the clk side samples only while its synchronized request is high.
+# Every path between clk and pclk ends in a two-flop synchronizer, in the descriptor copy that the clk side samples only while its synchronized request is high, or in STATUS.NONFINITE, which samples the job's held flag only when the synchronized job-done toggle counts the job.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
diff -ruN a/constraints/dpa_top_shift.sdc b/constraints/dpa_top_shift.sdc
--- a/constraints/dpa_top_shift.sdc
+++ b/constraints/dpa_top_shift.sdc
@@ -52,7 +52,7 @@
 set_false_path -hold -from [get_ports {rst_n presetn}]
 
 # Clock-domain crossings
-# Every path between clk and pclk ends in a two-flop synchronizer, or in the descriptor copy that the clk side samples only while its synchronized request is high.
+# Every path between clk and pclk ends in a two-flop synchronizer, in the descriptor copy that the clk side samples only while its synchronized request is high, or in STATUS.NONFINITE, which samples the job's held flag only when the synchronized job-done toggle counts the job.
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
 set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
