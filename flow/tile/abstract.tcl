# Tile timing view and abstract

set corner $::env(TILE_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  slow {set tag SS}
  fast {set tag FF}
  typical {set tag TT}
  default {error "unknown corner $corner"}
}

# Load one corner only
# With several corners in a session the view of each gets the slow corner's
# clock-to-output, which hides hold at the top.
foreach lib [glob $libraries/asap7sc7p5t_*_{L,R,SL}VT_${tag}_*.lib*] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract the routed tile, or estimate the wires of a placed one
# The placed views let the top be synthesized and checked before the tile is
# routed, as in continuous integration. They are estimates.
set placed_view [expr {[info exists ::env(TILE_PLACED_VIEW)] && $::env(TILE_PLACED_VIEW)}]
if {!$placed_view} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# Read the constraints with the tree built
# TILE_VIEW leaves the clock port without a driving cell, whose delay would
# enter every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {$placed_view} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Write the views
write_timing_model -library_name dpa_tile_$corner $::env(TILE_OUT)/dpa_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_OUT)/dpa_tile.lef

  # Write the top's copy without the M5 obstruction
  # The top's global router takes about half of the layer above a macro's obstruction, so the
  # top covers the tile's M5 in its own block instead (flow/top/pdn.tcl).
  set file [open $::env(TILE_OUT)/dpa_tile.lef]
  set view [read $file]
  close $file
  set removed [regsub {\n    LAYER M5 ;\n     RECT [^\n]*\n} $view "\n" view]
  if {$removed != 1} {
    error "found $removed M5 obstructions in the tile's view, 1 expected"
  }
  set file [open $::env(TILE_OUT)/dpa_tile_top.lef w]
  puts -nonewline $file $view
  close $file
}
puts "Wrote the $corner view of dpa_tile to $::env(TILE_OUT)"
