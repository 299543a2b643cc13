# Lovebug-DPA tile constraints

# Mode: func or shift from sign-off, func in the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# The tile carries 15 ps of hold margin, more than the specification's 8 ps,
# because a path inside a tile reads 4 to 6 ps worse in flat timing than alone.
set_clock_uncertainty -hold 15 [get_clocks clk]

# Scan enable by mode
# Capture in the function holds scan_en at 0 in sign-off. In shift mode it is
# timed from its port like every other input, so that its paths to the scan
# multiplexers and the clock gates' test enables meet the shift budget, and the
# registers behind clock gates are clocked. The flow leaves it free, so that
# its repair sees both the capture and the shift paths.
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 10 [all_outputs]

# Timing views leave the clock port undriven, because a driving cell there
# adds its delay to every arc of the view and hides hold at the top.
if {![info exists ::env(TILE_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Port budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operand and drain control inputs from the top's distribution registers
set operands [get_ports {a_valid a_first a_row[*] a_data[*] b_load b_data[*]}]
set drain_controls [get_ports {drain_load drain_shift drain_index[*]}]

# Drain chain from the west neighbour's drain register, and to the east one
set drain_inputs [get_ports {drain_in[*]}]
set drain_outputs [get_ports {drain_out[*]}]

# Reset and scan from the top's south strip
set south_inputs [get_ports {rst_n scan_en scan_in}]
set south_outputs [get_ports {scan_out}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  set_input_delay {*}$outside -max 550 [concat $operands $drain_controls]
  set_input_delay {*}$outside -min 0 [concat $operands $drain_controls]
  set_input_delay {*}$outside -max 450 $drain_inputs
  set_input_delay {*}$outside -min 0 $drain_inputs
  set_input_delay {*}$outside -max 550 $south_inputs
  set_input_delay {*}$outside -min 0 $south_inputs
  set_output_delay {*}$outside -max 600 $drain_outputs
  set_output_delay {*}$outside -min 0 $drain_outputs
  set_output_delay {*}$outside -max 500 $south_outputs
  set_output_delay {*}$outside -min 0 $south_outputs
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
