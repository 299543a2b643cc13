# Top timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Load the three corners and the routed top
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_DB)
set block [ord::get_db_block]
set corners {slow typical fast}

# Read the sign-off parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_ECO_[string toupper $corner]_SPEF)
}

# Read the functional constraints with the tree built
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# after the parasitics, as sign-off reads them. Scan shift is not timed here: with scan_en
# held high, OpenSTA passes no clock edge through the kit's clock gates, so the gated
# registers would go untimed. Its hold misses lie on the same paths and port delays as the
# functional mode's, which serves both.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Print setup and hold slack at each corner
proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Count the signal nets with two or more pins that have no wires
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Describe each clock net by its pins and its wire
proc clock_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? "none" : "[$wire getId] [$wire length]"}]
    dict set found [$net getName] [list [lsort $pins] $shape]
  }
  return $found
}

puts "Timing of the routed top"
report_slack routed
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
if {[unrouted_nets $block] > 0} {
  error "the routed top has [unrouted_nets $block] signal nets without wires"
}

# Record the clock network
set clocks_before [clock_nets $block]
puts "Clock nets: [dict size $clocks_before]"

# Keep repair off the clock network
# The nets and their drivers are held. Sinks are kept by barring every register and clock
# gate as a replacement, since a held sink stops hold repair on its data pin (RSZ-3009).
set released {}
foreach name [dict keys $clocks_before] {
  set net [$block findNet $name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach object [concat $net $drivers] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend released $object
    }
  }
}
set_dont_use [get_lib_cells {DFF* SDF* DHL* DLL* ICG*}]

# Open the rows and start the incremental global route
remove_fillers
global_route -start_incremental

# Record each cell's master and site
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold the delay cells, and the cells of every path near a hold miss, while setup is repaired
# A faster cell there trades a setup miss for a hold miss. The operand inputs into W0 miss
# setup at the slow corner and hold at the fast one on the same cells.
set guarded {}
foreach inst [$block getInsts] {
  if {[string match $::env(HOLD_DELAY_CELLS) [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    dict set guarded [$inst getName] $inst
  }
}
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -corner $corner -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 20000 -endpoint_path_count 1]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![$inst isDoNotTouch]} {
        dict set guarded [$inst getName] $inst
      }
    }
  }
}
puts "Cells held during setup repair: [dict size $guarded]"
dict for {name inst} $guarded {
  $inst setDoNotTouch 1
}

# Repair slew and capacitance on the extracted wires
# The routed top of commit 7a2972a's flow left three driver pins up to 3 ps
# over the 320 ps slew limit at SS.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "Design repair took [expr {[clock seconds] - $start}] s"
report_slack design

# Speed up the slow corner's failing paths by Vt swap and sizing
# No buffers are added for setup. The core reset path that crosses the die in one cycle is
# left to its RTL fix, so this step stops at what swaps and sizes give.
set start [clock seconds]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap,sizeup -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp -max_passes 100 -verbose
puts "Setup repair took [expr {[clock seconds] - $start}] s"
dict for {name inst} $guarded {
  $inst setDoNotTouch 0
}

# Insert delay cells for hold at the typical and fast corners
# The setup margin stops a hold buffer wherever it would cost setup at the slow corner.
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
puts "Hold repair took [expr {[clock seconds] - $start}] s"
report_slack repaired

# Pad the input paths that hold repair left
# On the routed top of commit 7a2972a's flow, repair_timing -hold stopped after one buffer
# in 300 passes (RSZ-0064) on the op_data inputs into W0, which miss hold by up to 26 ps at
# FF and have 46 to 105 ps of setup to spare at SS. Each register input that misses hold on
# a path from a port gets a chain of the pad cell ahead of it, as many as its worst hold
# miss needs and its setup at the slow corner allows. One HB1xp67 (RVT) on a W0 input added
# 12 ps at FF and 31 ps at SS in a trial on that database, against 37 and 105 ps for the
# HB4xp67 that repair chose, so the smaller cell trades less setup for the same hold.
set pad_master $::env(TOP_ECO_PAD_CELL)
set pad_fast $::env(TOP_ECO_PAD_FAST_PS)
set pad_slow $::env(TOP_ECO_PAD_SLOW_PS)
set hold_margin 3.0
set setup_margin 5.0
set endpoints [dict create]
foreach corner {fast typical slow} {
  set ends [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
    -group_path_count 20000 -endpoint_path_count 1]
  foreach end $ends {
    if {[string match */* [get_full_name [get_property $end startpoint]]]} continue
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
}
set pads 0
set short 0
foreach pin_name [dict keys $endpoints] {
  set pin [get_pins $pin_name]
  set hold 1e9
  set setup 1e9
  foreach corner $corners {
    set hold [expr {min($hold, [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0] slack])}]
    set setup [expr {min($setup, [get_property [lindex [find_timing_paths -path_delay max -corner $corner -to $pin] 0] slack])}]
  }
  set wanted [expr {int(ceil(($hold_margin - $hold) / $pad_fast))}]
  set allowed [expr {int(floor(($setup - $setup_margin) / $pad_slow))}]
  set count [expr {max(0, min($wanted, $allowed))}]
  if {$count < $wanted} {
    incr short
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_master -load_pins $pin -location $location \
      -buffer_name eco_hold_pad_$pads -net_name eco_hold_pad_net_$pads
    incr pads
  }
}
puts "Hold pads: $pads $pad_master on [dict size $endpoints] inputs, $short of them held short by setup"
report_slack padded

foreach object $released {
  $object setDoNotTouch 0
}

# Sort the changes
set added {}
set swapped {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    lappend added $inst
    continue
  }
  set before [lindex [dict get $cells $name] 0]
  if {$before eq $master} continue
  set pattern {_ASAP7_75t_(L|R|SL)$}
  if {[regsub $pattern $before {}] eq [regsub $pattern $master {}]} {
    lappend swapped $inst
    puts "Vt swap: $name $before -> $master"
  } else {
    lappend resized $inst
    puts "Resize: $name $before -> $master"
  }
}
set removed [expr {[dict size $cells] + [llength $added] - [llength [$block getInsts]]}]
if {$removed != 0} {
  error "the ECO removed $removed cells"
}
set added_masters {}
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
puts "Buffers inserted: [llength $added] ([join [lmap {master count} $added_masters {string cat $count " " $master}] {, }])"
puts "Cells swapped to another Vt: [llength $swapped]"
puts "Cells resized: [llength $resized]"

# Stop on any change to the clock network
dict for {name description} [clock_nets $block] {
  if {![dict exists $clocks_before $name] || [lindex [dict get $clocks_before $name] 0] ne [lindex $description 0]} {
    error "the repair changed clock net $name"
  }
}

# Legalize the new and resized cells, with every other cell locked
# Each new cell keeps a site free on either side. Without it, a pad legalized
# against a register of the result FIFO left that register's SE pin without an
# access point, and detailed routing stopped with DRT-1231.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
set locked {}
set free [concat $added $resized]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins were added or moved
set moved {}
foreach inst $free {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[dict exists $clocks_before $name]} {
    error "clock net $name would be routed again"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $touched], on [llength $moved] new or moved cells"

# Route the changed nets globally
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail, as the flow's own step does
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1

# Route again if a pin lost its access points
# Detailed routing on a routed database can stop with DRT-1231 on a pin of a net that the
# ECO never touched. Taking that net's wires off too lets the router find the access again.
set start [clock seconds]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "Detailed route stopped: $message"
  set stale {}
  foreach word [regexp -all -inline {[^\s(),:]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {[dict exists $clocks_before [$net getName]]} {
        error "DRT-1231 on clock net [$net getName]"
      }
      odb::dbWire_destroy [$net getWire]
      lappend stale [$net getName]
    }
  }
  if {![llength $stale]} {
    error "no net found in: $message"
  }
  puts "Routing again after taking the wires off [join $stale {, }]"
  detailed_route {*}$route_args
}
puts "Detailed route took [expr {[clock seconds] - $start}] s"

# Stop on an unrouted net or a routing violation
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Routing violations after the ECO: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations ($drc_report)"
}
if {[unrouted_nets $block] > 0} {
  error "[unrouted_nets $block] signal nets have no wires after routing"
}

# Check the antenna rules on the new wires
# The kit has no diode cell, so a violation is reported here and left to sign-off.
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Report clock wires that the router moved
# The router may reroute neighbours of a changed net, clock nets among them.
set rerouted {}
dict for {name description} [clock_nets $block] {
  if {[lindex [dict get $clocks_before $name] 1] ne [lindex $description 1]} {
    lappend rerouted $name
  }
}
puts "Clock nets with new wires: [llength $rerouted] [join $rerouted { }]"

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
report_slack extracted
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
puts "eco edits: [llength $added] buffers inserted, [llength $swapped] cells swapped, [llength $resized] cells resized, $violations routing violations"
