# Top timing view and abstract

set corner $::env(TOP_CORNER)
set tile_views $::env(TILE_ABSTRACT)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  slow {set tag SS}
  fast {set tag FF}
  typical {set tag TT}
  default {error "unknown corner $corner"}
}

# Load one corner only, with the tile's view of that corner
foreach lib [glob $libraries/asap7sc7p5t_*_{L,R,SL}VT_${tag}_*.lib*] {
  read_liberty $lib
}
read_liberty $tile_views/dpa_tile_$corner.lib
read_db $::env(TOP_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed top and read the functional constraints with the tree built
# TOP_VIEW leaves the clock ports without a driving cell.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Write the views
write_timing_model -library_name dpa_top_$corner $::env(TOP_OUT)/dpa_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_OUT)/dpa_top.lef
}
puts "Wrote the $corner view of dpa_top to $::env(TOP_OUT)"
