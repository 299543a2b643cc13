# dpa_top scan shift constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports of the clk domain
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {op_valid op_data[*] res_ready}]
set core_outputs [get_ports {op_ready res_valid res_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports of the pclk domain
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan enable
# scan_en switches between shift and capture with both clocks at the shift rate, so it is timed
# from its port to every scan multiplexer and clock-gate test enable against the budget of
# each clock.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 4000 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$apb_outside -max 4000 -add_delay $scan_enable
set_input_delay {*}$apb_outside -min 0 -add_delay $scan_enable

# Raw resets
# Each pin reaches only the first stage of its two-flop reset synchronizer, which takes it as asynchronous data.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock-domain crossings
# Every path between clk and pclk from a register ends in a two-flop synchronizer, in the descriptor copy that the clk side samples only while its synchronized request is high, or in STATUS.NONFINITE, which samples the job's held flag only when the synchronized job-done toggle counts the job.
# The bound starts at the registers, so that scan_en, whose port carries a budget on each clock,
# keeps the shift cycle to the other clock's registers as well.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
