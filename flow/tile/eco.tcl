# Tile timing ECO
#
# Repairs the last setup misses of the routed tile by swapping cells to a
# faster threshold voltage. The kit's three Vt flavours of a cell share one
# layout of pins, so a swap keeps every wire: the ECO moves no cell and routes
# no net. Earlier ECOs that sized and buffered had to route the edited nets
# again, and the router's repair of them did not converge (528 violations
# after three passes of ten minutes each).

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

# Count the signal nets with two or more pins that have no wires
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      incr count
    }
  }
  return $count
}

puts "Timing of the routed tile"
set hold_before [report_slack routed]
report_checks -path_delay max -corner slow -format end -group_path_count 10
if {[unrouted_nets $block] > 0} {
  error "the routed tile has [unrouted_nets $block] signal nets without wires"
}

# Record each cell's master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Set the global router up
# A cell swap calls the global router, which crashes unless it has routes
# (addDirtyNet), and which drops the wires of the swapped cell's nets.
global_route -start_incremental
global_route -end_incremental

# Take the detailed wires off their nets while cells are swapped
set wires {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  dict set wires [$net getName] $wire
}
puts "Detached the wires of [dict size $wires] nets"

# Swap cells to a faster Vt, to a 15 ps margin
# The extracted parasitics stay valid, since no wire changes.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence vt_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_size_down -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
  }
}

# Put the wires back
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is gone after the swaps"
  }
  set stale [$net getWire]
  if {$stale ne "NULL"} {
    odb::dbWire_destroy $stale
  }
  $wire attach $net
}
if {[unrouted_nets $block] > 0} {
  error "[unrouted_nets $block] signal nets have no wires after the swaps"
}

# Stop unless every change is a swap between Vt flavours of one cell
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the ECO added cell $name"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  set pattern {_ASAP7_75t_(L|R|SL)$}
  if {[regsub $pattern $before {}] ne [regsub $pattern $after {}]} {
    error "the ECO changed $name from $before to $after, which is more than a Vt swap"
  }
  puts "Vt swap: $name $before -> $after"
  incr swaps
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "the ECO removed cells"
}
puts "Cells swapped to another Vt: $swaps"

# Stop on a new hold miss, since hold is not repaired here
set hold_after [report_slack swapped]
foreach corner {slow fast} {
  set floor [expr {min([dict get $hold_before $corner], 0.0)}]
  if {[dict get $hold_after $corner] < $floor} {
    error "the swaps made hold worse at the $corner corner"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/6_eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/6_eco.spef
report_slack extracted
report_checks -path_delay max -corner slow -format end -group_path_count 10
