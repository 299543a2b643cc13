# Tile timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Load both corners and the routed tile
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ECO_DB)
set block [ord::get_db_block]

# Read the sign-off parasitics of each corner
read_spef -corner slow $::env(TILE_ECO_SLOW_SPEF)
read_spef -corner fast $::env(TILE_ECO_FAST_SPEF)

# Read the functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Print slack at each corner and return the worst hold slack
proc report_slack {stage} {
  set slack {}
  foreach corner {slow fast} {
    set hold [worst_slack -corner $corner -min]
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      $hold [total_negative_slack -corner $corner -min]]
    dict set slack $corner $hold
  }
  return $slack
}

# Record each cell's master and place, and each net's pins
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

puts "Timing of the routed tile"
set hold_before [report_slack routed]
report_checks -path_delay max -corner slow -format end -group_path_count 10

lassign [snapshot $block] cells_before nets_before

# Keep the slice registers out of sizing
# They are FIRM on their planned sites, where a larger cell would overlap.
set slices [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  set inst
}]
foreach inst $slices {
  $inst setDoNotTouch 1
}

# Open an incremental global route without the fillers
remove_fillers
global_route -start_incremental

# Repair setup to a 20 ps margin by sizing and pin swaps only
# Only the nets that repair edits are estimated, from their global routes. A
# full estimate would replace the extracted parasitics of every other net. The
# first ECO repaired to 10 ps and lost 27 ps of it in routing, on the t2_row
# fanout tree. repair_design cannot run here, since it needs a global route of
# every net (RSZ-0074); buffering and cloning stopped on the same error, on a
# new net without a global route, and buffer removal crashed the repair.
est::set_parasitics_src global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning -verbose
foreach inst $slices {
  $inst setDoNotTouch 0
}
set hold_after [report_slack repaired]

# Stop on a new hold miss, since hold is not repaired here
foreach corner {slow fast} {
  set floor [expr {min([dict get $hold_before $corner], 0.0)}]
  if {[dict get $hold_after $corner] < $floor} {
    error "setup repair made hold worse at the $corner corner"
  }
}

# Legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "Legalizing around [llength $locked] unchanged cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
# Repair already drops the wires of the nets that it edits. This also covers
# the nets of cells that legalization moved.
lassign [snapshot $block] cells_after nets_after
set changed_cells {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    dict set changed_cells $name 1
  }
}
set changed_nets 0
dict for {name pins} $nets_after {
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {!$changed} continue
  incr changed_nets
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Changed cells: [dict size $changed_cells], nets to route again: $changed_nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Pins on untouched nets can lose their access points in an ECO route
# (DRT-1231). Remove the wires of the nets named in that error and route
# again, at most twice.
set attempt 1
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set blocked {}
  foreach line [split $route_log \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [split $line] {
      set word [string trim $word {(),.:'"}]
      if {$word eq ""} continue
      set net [$block findNet $word]
      if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend blocked [$net getName]
      }
    }
  }
  if {[llength $blocked] == 0 || $attempt == 3} {
    error $message
  }
  puts "Routing again without the wires of: [join $blocked { }]"
  incr attempt
}
set violations [drt::detailed_route_num_drvs]
puts "Routing violations after the ECO: $violations"

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database before extraction, which drops the router's patches
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
} else {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# Time the extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/6_eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/6_eco.spef
report_slack extracted
report_checks -path_delay max -corner slow -format end -group_path_count 10

if {$violations > 0} {
  error "detailed routing left $violations violations"
}
