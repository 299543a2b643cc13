# Tile timing at one corner

set corner $::env(TILE_CORNER)
set tags {slow SS fast FF typical TT}
set tag [dict get $tags $corner]

# Load the corner, the placed tile and the mode's constraints
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_*.lib*] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract a routed tile, estimate a placed one
set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]
proc load_parasitics {routed} {
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics $routed

# Read the constraints, with port budgets from the tree once it is built
# The parasitics are loaded again after the SDC, whose output loads they
# would otherwise miss.
set ::clock_tree_built [expr {[llength [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf*]] > 0}]
read_sdc $::env(TILE_SDC)
load_parasitics $routed

# Report slack and the worst paths
set mode $::env(SIGNOFF_MODE)
puts [format "timing %s %s (%s): setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner [expr {$routed ? "extracted" : "estimated"}] \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end
