# Port budgets' reference registers for the flat timing run
#
# Run as: sta -no_init -exit scripts/flat_reference.tcl, from the project's root, with
# FLAT_MODE (func or shift), FLAT_CORNER (slow or fast), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_TILE_VIEWS (the folder of dpa_tile_slow.lib and dpa_tile_fast.lib) and
# FLAT_REFERENCE_SDC (the file to write) in the environment.
#
# The top's constraints count every port budget from the register whose clock arrival
# lies nearest the mean over the block's own registers (doc/integration.rst, Reading
# the constraints). Read flat, the same constraints would take that mean over the
# tiles' flip-flops too, and every budget would move with it. This session reads the
# top with the tile's timing view of the corner, as the top's sign-off does, reads the
# constraints, and writes them with each reference pin resolved, for the flat run.

set check_name flat_reference
source [file join [file dirname [info script]] flat_common.tcl]

# Check the inputs
set mode [environment FLAT_MODE]
set corner [environment FLAT_CORNER]
report_item [expr {$mode in {func shift}}] "mode '$mode'"
report_item [expr {$corner in {slow fast}}] "corner '$corner'"
set tile_view [environment FLAT_TILE_VIEWS]/dpa_tile_$corner.lib
foreach path [list [environment FLAT_TOP_NETLIST] [environment FLAT_TOP_SPEF] $tile_view] {
  report_item [expr {$path ne "" && [file readable $path]}] "$path readable"
}
set sdc_file constraints/dpa_top_$mode.sdc
report_item [file readable $sdc_file] "constraints $sdc_file readable"
set output [environment FLAT_REFERENCE_SDC]
report_item [expr {$output ne ""}] "output FLAT_REFERENCE_SDC='$output'"
if {$failures > 0} {
  finish
}

# Read the top on the tile's view of the corner
read_corner_libraries $corner
read_liberty $tile_view
if {[catch {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design dpa_top
  read_spef $::env(FLAT_TOP_SPEF)
} message]} {
  report_item 0 "top netlist and parasitics read: $message"
  finish
}
set tiles [get_cells -quiet -filter "ref_name == dpa_tile" *]
report_item [expr {[llength $tiles] == 16}] "[llength $tiles] tile instances on the tile's view, 16 expected"

# Resolve the constraints on the built tree and write them
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc_file} message]} {
  report_item 0 "constraints read: $message"
  finish
}
foreach clock {clk pclk} {
  puts [format "flat_reference: mean arrival of %s over the top's own registers %.1f ps" \
    $clock [mean_clock_arrival $clock]]
}
write_sdc -no_timestamp $output
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read [open $output]]]]
report_item [expr {[llength $references] >= 2}] "$output written with [llength $references] reference pins: $references"
finish
