# Functional ECO of the routed top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
package require json

# Load the corners and the signed-off top
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set corners {slow typical fast}
set prefix eco_$::env(ECO_NAME)

set file [open $::env(ECO_CONES)]
set cones [json::json2dict [read $file]]
close $file

# Print setup and hold slack at each corner
proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Read parasitics, then the constraints with the tree built
proc time_layout {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# Record every cell's master and place, and every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Time the start on its own extracted parasitics
# Extraction in this session would reorder the wires of every net, and the detailed router
# then reads them as hundreds of thousands of shorts and spacing violations, so the start's
# parasitics come from its final report and the extraction waits for the routed result.
time_layout $::env(ECO_START_SPEF)
report_slack start
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Record every net's routing guides, then start the incremental global route ahead of any edit
# The detailed router takes each net that has a guide, and the incremental global route gives
# every net a guide of its own, which need not follow the net's wires. Routed so, the start
# nets gave over 400,000 violations in a fifth of the first pass, and so did start nets left
# without a guide. The start nets therefore get their own guides back before detailed routing.
set start_guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set start_guides [$net getName] $guides
}
global_route -start_incremental

# Find the registers by the names that synthesis gave them
# The database escapes brackets, and each name ends in the kind of flip-flop that synthesis
# inferred, which a patch may change.
proc base_name {name} {
  return [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {}]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}
puts "Registers in the start database: [dict size $registers]"

# Create the added registers as scan flip-flops
# Synthesis maps them to DFFHQN, which the flow swaps for the SDFH of the same drive and Vt.
set added_registers {}
dict for {base register} [dict get $cones registers] {
  if {![dict get $register added]} continue
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [dict get $register master] -> drive flavour]} {
    error "register $base maps to [dict get $register master], which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavour] [dict get $register cell]]
  dict set registers $base $inst
  lappend added_registers $inst
  set output [odb::dbNet_create $block ${prefix}_[regsub -all {[^A-Za-z0-9]+} $base _]]
  [$inst findITerm QN] connect $output
}
puts "Registers added: [llength $added_registers]"

# Map each net of the cones to the database
# A register output is its flip-flop's QN net. An input port is the net after its input
# buffer, since sign-off wants the port to drive that buffer alone.
set nets [dict create]
dict for {name leaf} [dict get $cones leaves] {
  switch [lindex $leaf 0] {
    register {
      set base [lindex $leaf 1]
      if {![dict exists $registers $base]} {
        error "leaf register $base is not in the database"
      }
      set net [[[dict get $registers $base] findITerm [lindex $leaf 2]] getNet]
    }
    port {
      set port_net [[$block findBTerm [lindex $leaf 1]] getNet]
      set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "input [lindex $leaf 1] does not drive one buffer"
      }
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    default {
      error "leaf $name is a [lindex $leaf 0], which this script does not connect"
    }
  }
  if {$net eq "NULL"} {
    error "leaf $name has no net in the database"
  }
  dict set nets $name $net
}
proc cone_net {name} {
  global nets block prefix
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block ${prefix}_net[string map {_ {}} $name]]
  }
  return [dict get $nets $name]
}

# Copy the gates of the cones
set added_gates {}
dict for {name gate} [dict get $cones gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    error "no master [dict get $gate master] for gate $name"
  }
  set inst [odb::dbInst_create $block $master ${prefix}_gate[string map {_ {}} $name]]
  dict for {pin net_name} [dict get $gate pins] {
    [$inst findITerm $pin] connect [cone_net $net_name]
  }
  lappend added_gates $inst
}
puts "Gates added: [llength $added_gates]"

# Connect the data inputs of the added and changed registers
# The old data net of a changed register is kept for the sweep below.
set old_data_nets {}
dict for {base register} [dict get $cones registers] {
  set inst [dict get $registers $base]
  dict for {pin net_name} [dict get $register pins] {
    if {$pin in {CLK QN}} continue
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend old_data_nets $old
      $iterm disconnect
    }
    $iterm connect [cone_net $net_name]
  }
  puts "Register $base: data from [[[$inst findITerm D] getNet] getName]"
}

# Sweep the gates that no longer drive anything
# The walk starts at the old data nets and goes back through each gate whose outputs are all
# unloaded. Registers, clock gates, the tiles, the clock network and ties stay.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set removed_cells {}
set emptied {}
set pending $old_data_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|ICG|TIE|dpa_tile)} $master] || [$net getSigType] eq "CLOCK" || ![unloaded $inst]} continue
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed_cells [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
    lappend emptied {*}$inputs
  }
}
set removed_nets {}
foreach net [lsort -unique [concat $old_data_nets $emptied]] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "Gates swept: [llength $removed_cells]"
foreach cell $removed_cells {
  puts "  removed [lindex $cell 0] ([lindex $cell 1])"
}

# Place each new register at the centre of the old cells in its fan-in cone
# A register's output may run far, as the job's flag does into the APB side, so only its
# inputs decide where it stands.
set new_cells [concat $added_registers $added_gates]
proc cone_anchors {net} {
  global new_cells
  set anchors {}
  set seen {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {$inst ni $new_cells} {
        lappend anchors [$inst getLocation]
      } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $anchors
}
foreach inst $added_registers {
  set anchors [cone_anchors [[$inst findITerm D] getNet]]
  if {[llength $anchors] == 0} {
    error "register [$inst getName] has no placed cell in its fan-in cone"
  }
  set position($inst) [list [expr {[tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 0}]] / [llength $anchors]}] \
    [expr {[tcl::mathop::+ {*}[lmap anchor $anchors {lindex $anchor 1}]] / [llength $anchors]}]]
}

# Place the gates at the centre of what they connect to
# Gates of the cones connect to each other, so the centres are found by a few rounds.
proc iterm_location {iterm} {
  global position
  set inst [$iterm getInst]
  if {[info exists position($inst)]} {
    return $position($inst)
  }
  return [$inst getLocation]
}
foreach inst $added_gates {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] in $added_gates} continue
      lassign [iterm_location $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    set xs [lmap register $added_registers {lindex $position($register) 0}]
    set ys [lmap register $added_registers {lindex $position($register) 1}]
  }
  set position($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added_gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [iterm_location $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set position($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}$position($inst)
  $inst setPlacementStatus PLACED
}

# Give each new register the nearest clock leaf of its own clock
# A leaf is a net of the tree that clocks registers, reached from the clock port through
# buffers and inverters only, so that no clock gate stands before it.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} continue
  set root [clock_root $net]
  if {$root ne {}} {
    dict lappend leaves $root $net
  }
}
dict for {root list} $leaves {
  puts "Clock leaves of $root: [llength $list]"
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "clock net [$net getName] has no driver"
}
set clock_leaf [dict create]
dict for {base register} [dict get $cones registers] {
  if {![dict get $register added]} continue
  set inst [dict get $registers $base]
  set clock [dict get $register pins CLK]
  if {![dict exists $leaves $clock]} {
    error "no clock leaf of $clock for $base"
  }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach net [dict get $leaves $clock] {
    lassign [driver_location $net] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  dict set clock_leaf $base $best
  puts [format "Register %s: clock leaf %s, driver %.1f um away" $base [$best getName] [expr {$best_distance / double($units)}]]
}

# Put each new register into a scan chain of its clock
# It follows the nearest register on its own clock leaf, and takes over that register's
# successor. Both share the leaf, so the new shift paths see little clock skew.
set chained {}
dict for {base register} [dict get $cones registers] {
  if {![dict get $register added]} continue
  set inst [dict get $registers $base]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach iterm [[dict get $clock_leaf $base] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || $other in $added_registers || ![string match SDFH* [[$other getMaster] getName]]} continue
    set output [[$other findITerm QN] getNet]
    set successors [lmap load [$output getITerms] {expr {[[$load getMTerm] getName] eq "SI" ? $load : [continue]}}]
    if {[llength $successors] != 1} continue
    # A register that feeds another register's data pin, such as a synchronizer's first stage,
    # keeps its successor: its output must reach the next stage alone.
    set feeds_register 0
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set feeds_register 1
      }
    }
    if {$feeds_register} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $other
      set best_distance $distance
      set successor [lindex $successors 0]
    }
  }
  if {$best eq {}} {
    error "no chain register on the clock leaf of $base"
  }
  [$inst findITerm SI] connect [[$best findITerm QN] getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts "Register $base: scan after [$best getName], before [[$successor getInst] getName]"
  lappend chained $base
}
global_connect

# Open the rows around the new cells
# The fill near each new cell's place is taken out, in a window that grows until its fill is
# four times as wide as the cell, so that the legalizer finds room next to it. A place over a
# tile gets its room in the nearest rows. The rest of the fill stays.
set bin [expr {10 * $units}]
set gone [dict create]
set fill_bins [dict create]
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$other getLocation] x y
  dict lappend fill_bins [expr {$x / $bin}],[expr {$y / $bin}] $other
}
proc fill_in_window {x y radius} {
  global fill_bins bin
  set found {}
  for {set column [expr {($x - $radius) / $bin}]} {$column <= ($x + $radius) / $bin} {incr column} {
    for {set row [expr {($y - $radius) / $bin}]} {$row <= ($y + $radius) / $bin} {incr row} {
      if {![dict exists $fill_bins $column,$row]} continue
      foreach other [dict get $fill_bins $column,$row] {
        if {[dict exists $::gone $other]} continue
        lassign [$other getLocation] other_x other_y
        if {abs($other_x - $x) <= $radius && abs($other_y - $y) <= $radius} {
          lappend found $other
        }
      }
    }
  }
  return $found
}
set fill_removed {}
proc open_rows {cells} {
  global units fill_removed
  set taken [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set need [expr {4 * [[$inst getMaster] getWidth]}]
    for {set radius [expr {2 * $units}]} {$radius <= 60 * $units} {incr radius [expr {2 * $units}]} {
      set window [lmap other [fill_in_window $x $y $radius] {expr {[dict exists $taken $other] ? [continue] : $other}}]
      set width 0
      foreach other $window {
        incr width [[$other getMaster] getWidth]
      }
      if {$width >= $need} break
    }
    foreach other $window {
      dict set taken $other 1
    }
  }
  foreach other [dict keys $taken] {
    lappend fill_removed [$other getName]
    dict set ::gone $other 1
    odb::dbInst_destroy $other
  }
}
open_rows $new_cells
puts "Fill cells taken out: [llength $fill_removed]"

# Legalize the new cells with every other cell locked
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign $position($inst) x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Placed %s (%s) at %.2f %.2f, %.2f um from its centre" [$inst getName] [[$inst getMaster] getName] \
    [expr {$placed_x / double($units)}] [expr {$placed_y / double($units)}] \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($units)}]]
}
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Buffer and size the new nets, with every start net and cell held
# Only nets whose pins the ECO changed are free. The flag's crossing into the APB side runs
# across the die and needs repeaters for its slew.
estimate_parasitics -placement
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set cells_before [llength [$block getInsts]]
repair_design -verbose
puts "Design repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
foreach object $held {
  $object setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $new_cells && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repair_cells $inst
  }
}
if {[llength $repair_cells] > 0} {
  open_rows $repair_cells
  puts "Fill cells taken out for the repair: [llength $fill_removed] in all"
  set_placement_padding -instances [get_cells [lmap inst $repair_cells {$inst getName}]] -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $repair_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
set new_cells [concat $new_cells $repair_cells]

# Report the paths through the new cells at each corner
proc report_new_paths {stage} {
  global registers cones corners
  set pins {}
  dict for {base register} [dict get $cones registers] {
    set name [[dict get $registers $base] getName]
    lappend pins [get_pins "$name/D"]
    if {[dict get $register added]} {
      lappend pins [get_pins "$name/SI"]
    }
  }
  foreach pin $pins {
    set line [get_full_name $pin]
    foreach corner $corners {
      append line "  $corner"
      foreach {delay label} {max setup min hold} {
        # Each search frees the paths of the last one, so the slack is read at once.
        set end [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0]
        append line " $label " [expr {$end eq {} ? "untimed" : [format %.1f [get_property $end slack]]}]
      }
    }
    puts "eco $stage: $line"
  }
}
report_new_paths placed
report_slack placed

# Route the changed nets
# Every net whose pins the ECO changed loses its wires and is routed again from its new guide.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_NAME).rpt
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "Nets to route: [llength $rerouted]"

# Give every unchanged net its own guides back
set kept_guides 0
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getName] in $rerouted} {
    incr kept_guides
    continue
  }
  $net clearGuides
  foreach guide [dict get $start_guides [$net getName]] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $created setIsConnectedToTerm $to_term
    $created setIsJumper $jumper
    incr restored
  }
}
puts "Guides restored on the unchanged nets: $restored"
puts "Nets with guides: $kept_guides"
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_0_$::env(ECO_NAME)_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1
set start [clock seconds]
detailed_route {*}$route_args
puts "Detailed route took [expr {[clock seconds] - $start}] s"

# Stop on an unrouted net or a routing violation
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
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
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_$::env(ECO_NAME)_antennas.log]
puts "Nets with antenna violations: $antenna_nets"
if {$antenna_nets > 0} {
  error "the ECO's wires break the antenna rules on $antenna_nets nets"
}

# Fill the rows that were opened and connect the supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Compare with the start
set moved {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "eco figures: [llength $added] cells added, [llength $removed_cells] cells removed, [llength $moved] cells moved, [llength $rerouted] nets routed again, [llength $fill_removed] fill cells taken out"
if {[llength $moved] > 0} {
  error "the ECO moved start cells: [lrange $moved 0 20]"
}

# List the added and removed cells for the record and the layout picture
set file [open $::env(REPORTS_DIR)/eco_$::env(ECO_NAME)_cells.txt w]
puts $file [join $added \n]
close $file
set file [open $::env(REPORTS_DIR)/eco_$::env(ECO_NAME)_removed.txt w]
puts $file [join [lmap cell $removed_cells {lindex $cell 0}] \n]
close $file

# Time the extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_$::env(ECO_NAME).spef
time_layout $::env(OBJECTS_DIR)/eco_$::env(ECO_NAME).spef
report_new_paths extracted
report_slack extracted
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
