# dpa_top functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Sign-off holds scan_en low in the function, and shift mode times it. The flow leaves it free, so
# that repair builds a buffer tree for its 7,000 loads, and drops its paths at the functional
# clock. The scan inputs of the flip-flops keep their checks in both cases.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Timing views leave the clock ports undriven, because a driving cell there
# adds its delay to every arc of the view.
if {![info exists ::env(TOP_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}

# Operand interface
set core_outside [at_mean_arrival clk]
set operand_inputs [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_outside -max 650 $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max 650 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0 [get_ports op_ready]

# Result interface
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# APB interface
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports of the core chains
# Chains 0 to 18 shift on clk and chain 19 on pclk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Scan ports of the APB chain
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 500 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[19]}]

# Raw resets
# Each pin reaches only the first stage of its two-flop reset synchronizer, which takes it as asynchronous data.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock-domain crossings
# Every path between clk and pclk ends in a two-flop synchronizer, in the descriptor copy that the clk side samples only while its synchronized request is high, or in STATUS.NONFINITE, which samples the job's held flag only when the synchronized job-done toggle counts the job.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
