# Top post-route repair: slew, hold and listed spacing markers on the ECO's routed database
#
# The timing ECO (eco.tcl) routes every net again from its guides, and its
# repairs judge slew before that route. On the top laid out from the NONFINITE
# RTL, its route left an HB4xp67 hold cell at 325.5 ps and its scan-input load
# at 329.9 ps at SS, against the 320 ps limit, and one M3 corner-to-corner
# spacing marker that its own router did not report. This stage reads the
# routed database with the ECO's extracted parasitics, and
# - takes each driver whose net reads over the slew target to a faster Vt of
#   the same cell, where hold in both modes stays above its margin; such a swap
#   keeps the cell's layout and needs no routing;
# - otherwise upsizes an inverter or buffer, or puts a buffer beside the driver;
# - pads the register inputs that the route left short of hold: scan
#   multiplexer inputs in shift mode, inputs on paths from the ports in func;
# - gives the nets named in TOP_ECO_MARKERS new global routes, and routes
#   every signal net again from its guides.
# It writes TOP_ECO_POST_OUT, which the Makefile moves to 6_1_fill.odb of the eco variant.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_ROUTED)
set block [ord::get_db_block]
set corners {slow typical fast}
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Read the constraints of one mode with the tree built
# The shift constraints are read after the functional ones' case analysis on
# scan_en and their clock-wide crossing bounds are dropped, as in eco.tcl.
proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
    read_sdc $::env(TOP_ECO_SHIFT_SDC)
  } else {
    read_sdc $::env(TOP_ECO_SDC)
  }
  set_propagated_clock [all_clocks]
}

proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "eco_post %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $::env(SIGNOFF_MODE) $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

# Return the worst hold slack of the paths through a pin, over the corners
proc hold_through {pin} {
  set worst 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Return the worst setup slack of the paths through a pin at the slow corner
proc setup_through {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -through $pin] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The slew limit of the specification at SS, and the target of this repair
# The ECO's extracted wires read the same slews as sign-off's on the top of the
# NONFINITE RTL (329.9 and 325.5 ps on the two pins over), so the target keeps
# 3% for the wires routed again here.
set slew_limit 320.0
set slew_target [expr {0.97 * $slew_limit}]
set hold_margin 5.0

# Return each net whose pins read over the target at SS, with its worst slew
# The tiles' pins are left out, as sign-off leaves them out: their views set no limit.
proc slow_nets {} {
  set found [dict create]
  set slow_scene [sta::find_scene slow]
  foreach pin [get_pins -of_objects [get_nets *]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $slow_scene max 0 4])}]
      }
    }
    if {$slew <= $::slew_target} continue
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $found $name] || [dict get $found $name] < $slew} {
      dict set found $name $slew
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_slew {net} {
  set slew_scene [sta::find_scene slow]
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} continue
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [sta::Vertex_slew_scenes_string $vertex $edge $slew_scene max 0 4])}]
      }
    }
  }
  return $worst
}

read_mode func
puts "Timing of the ECO's routed top"
report_slack routed
set slow [slow_nets]
puts "Nets over [format %.1f $slew_target] ps at SS: [dict size $slow]"
dict for {name slew} $slow {
  set driver [net_driver [$block findNet $name]]
  puts [format "Slow net %s: %.1f ps, driven by %s (%s)" $name $slew \
    [expr {$driver eq "NULL" ? "a port" : [[$driver getInst] getName]}] \
    [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]]
}

# Try a faster Vt of each slow net's driver, in both modes
# A swap keeps the cell's layout, so it is judged on the extracted wires, read
# again once the swaps are in. Hold through the driver's output is read in
# each mode before and after; a swap that leaves the net over the target, or
# takes hold below the margin, is taken back.
set faster {R L L SL}
set swaps [dict create]
dict for {name slew} $slow {
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> cell vt]} continue
  dict set swaps $name [list [[$driver getInst] getName] $master ${cell}_ASAP7_75t_[dict get $faster $vt] $slew]
}
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(TOP_ECO_SPEF)
  }
}
proc swap_holds {swaps} {
  set holds [dict create]
  dict for {name swap} $swaps {
    dict set holds $name [hold_through [get_pins [lindex $swap 0]/Y]]
  }
  return $holds
}
set hold_before [dict create]
set hold_after [dict create]
set slew_after [dict create]
if {[dict size $swaps] > 0} {
  dict set hold_before func [swap_holds $swaps]
  read_mode shift
  dict set hold_before shift [swap_holds $swaps]
  dict for {name swap} $swaps {
    replace_cell [get_cells [lindex $swap 0]] [lindex $swap 2]
  }
  read_parasitics
  dict set hold_after shift [swap_holds $swaps]
  read_mode func
  dict set hold_after func [swap_holds $swaps]
  dict for {name swap} $swaps {
    dict set slew_after $name [net_slew [$block findNet $name]]
  }
}
set swapped 0
set reverted 0
set unmended {}
dict for {name swap} $swaps {
  lassign $swap inst_name before after slew
  set ok [expr {[dict get $slew_after $name] <= $slew_target}]
  set text {}
  foreach mode {func shift} {
    set old [dict get $hold_before $mode $name]
    set new [dict get $hold_after $mode $name]
    lappend text [format "%s hold %.1f -> %.1f ps" $mode $old $new]
    if {$new < $hold_margin && $new < $old} {
      set ok 0
    }
  }
  puts [format "Vt swap of %s on %s: %s -> %s, %.1f -> %.1f ps, %s: %s" $inst_name $name $before $after \
    $slew [dict get $slew_after $name] [join $text ", "] [expr {$ok ? "kept" : "taken back"}]]
  if {$ok} {
    incr swapped
  } else {
    replace_cell [get_cells $inst_name] $before
    incr reverted
    lappend unmended $name
  }
}
if {$reverted > 0} {
  read_parasitics
}
dict for {name slew} $slow {
  if {![dict exists $swaps $name]} {
    lappend unmended $name
  }
}
puts "Drivers swapped to a faster Vt for slew: $swapped, swaps taken back: $reverted"

# Open the rows and start the incremental global route ahead of any change of pins,
# so that the global router gives every new or changed net a route
remove_fillers
global_route -start_incremental

# Record each cell's master, site and net pins, for the nets that change below
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Mend the rest by upsizing or by a buffer beside the driver
# Each such net and the buffer's new net are routed again below.
set drive_sizes {
  INV {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
set reroute [dict create]
set inserted {}
set dbu [$block getDbUnitsPerMicron]
foreach name $unmended {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "slow net $name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^((INV|BUF)x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size family vt]} {
    set sizes [dict get $drive_sizes $family]
    set first [lsearch $sizes $size]
    if {$first >= 0 && $first + 1 < [llength $sizes]} {
      replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$first + 1}]]_ASAP7_75t_$vt
      puts "Resize of [$inst getName] on $name: $master -> [[$inst getMaster] getName]"
      dict set reroute $name 1
      continue
    }
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
  set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  set setup 1e9
  foreach load $loads {
    set setup [expr {min($setup, [setup_through $load])}]
  }
  if {[llength $loads] == 0 || $setup < 30.0} {
    puts [format "Slow net %s: left as it is, no buffer fits (%d loads, setup slack %.1f ps)" $name [llength $loads] $setup]
    continue
  }
  lassign [$inst getLocation] x y
  set index [llength $inserted]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_post_slew_buffer_$index -net_name eco_post_slew_net_$index
  puts "Buffer on $name: its [llength $loads] loads now behind a BUFx4 beside [$inst getName]"
  dict set reroute $name 1
  lappend inserted $index
}

# Pad the hold misses that the route left
# On the top of the NONFINITE RTL with registers trimmed at a whole stage, the
# ECO padded every scan_en input to 10 ps of hold on its estimates, and its
# route left one W2 register's SE pin, whose clock had taken a trim stage, at
# -10.4 ps at FF in shift mode: the trim's new clock wire was not extracted
# when the pads were chosen. The flat timing of the same layout read that pin
# 2.4 ps worse (-12.8 ps) and a second shift endpoint under 0, which this
# session, with the tiles' views, read at more than 1 ps. So in shift mode
# each scan multiplexer input (SE or SI) within the shift trigger of a hold
# miss gets pads, from any startpoint: those pins carry no functional path,
# so the pads leave the functional mode alone. In func mode only register
# inputs that miss hold on a path from a port are padded, as in eco.tcl.
# Pads are HB1xp67 at the register: a pad goes in as SLVT and grows to LVT
# and RVT while hold is short and setup at the slow corner keeps its margin.
set pad_trigger {func 1.0 shift 5.0}
set pad_margin 8.0
set pad_setup_margin 12.0
set pad_flavours {SL L R}
proc pin_slacks {pin} {
  set hold 1e9
  set setup 1e9
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $pin] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -path_delay max -corner $corner -to $pin] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
  }
  return [list $hold $setup]
}
set pads 0
set pads_short 0
foreach pad_mode {func shift} {
  read_mode $pad_mode
  set endpoints [dict create]
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max [dict get $pad_trigger $pad_mode] \
        -group_path_count 1000 -endpoint_path_count 1] {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      if {$pad_mode eq "shift"} {
        if {![regexp {/(SE|SI)$} $to]} continue
      } elseif {[string match */* $from]} {
        continue
      }
      dict set endpoints $to 1
    }
  }
  foreach pin_name [dict keys $endpoints] {
    set pin [get_pins $pin_name]
    lassign [pin_slacks $pin] hold setup
    set first_hold $hold
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set added_here 0
    while {$hold < $pad_margin} {
      if {$setup < $pad_setup_margin + 31.0} {
        incr pads_short
        break
      }
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_[lindex $pad_flavours 0] -load_pins $pin \
        -location $location -buffer_name eco_post_hold_pad_$pads -net_name eco_post_hold_pad_net_$pads
      incr pads
      incr added_here
      set name {}
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set name [[$iterm getInst] getName]
        }
      }
      if {![string match eco_post_hold_pad_* $name]} {
        error "no new pad drives $pin_name"
      }
      dict set reroute [[[sta::sta_to_db_pin $pin] getNet] getName] 1
      lassign [pin_slacks $pin] hold setup
      set flavour [lindex $pad_flavours 0]
      foreach larger [lrange $pad_flavours 1 end] {
        if {$hold >= $pad_margin} break
        replace_cell [get_cells $name] HB1xp67_ASAP7_75t_$larger
        lassign [pin_slacks $pin] larger_hold larger_setup
        if {$larger_setup < $pad_setup_margin} {
          replace_cell [get_cells $name] HB1xp67_ASAP7_75t_$flavour
          lassign [pin_slacks $pin] hold setup
          break
        }
        set flavour $larger
        set hold $larger_hold
        set setup $larger_setup
      }
    }
    puts [format "Hold pads at %s in %s mode: %d, hold %.1f -> %.1f ps, setup %.1f ps" $pin_name $pad_mode \
      $added_here $first_hold $hold $setup]
  }
}
read_mode func
puts "Hold pads: $pads, $pads_short inputs held short by setup"

# Read the nets at the listed spacing markers
# Each line of the file names the nets of one marker that sign-off reported on
# this stage's input; '#' starts a comment.
set marker_nets 0
set marker_names {}
set file [open $::env(TOP_ECO_MARKERS)]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  foreach name $line {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker net $name is not in the routed top"
    }
    dict set reroute $name 1
    lappend marker_names $name
    incr marker_nets
  }
}
close $file
puts "Nets at listed markers: $marker_nets"

if {[dict size $reroute] > 0} {
  # Give the nets at the listed markers new global routes
  # A pin taken off and put back marks its net for the incremental global route.
  foreach name $marker_names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      error "marker net $name has no cell pin"
    }
    $iterm disconnect
    $iterm connect $net
  }
  # Legalize the new and resized cells with every other cell locked
  # A cell that only changed its Vt keeps its site and its wires.
  set free {}
  set added {}
  set vt_pattern {_ASAP7_75t_(L|R|SL)$}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend free $inst
      lappend added $name
    } elseif {[regsub $vt_pattern [lindex [dict get $cells $name] 0] {}] ne [regsub $vt_pattern [[$inst getMaster] getName] {}]} {
      lappend free $inst
    }
  }
  if {[llength $added] > 0} {
    set_placement_padding -instances [get_cells $added] -left 1 -right 1
  }
  set locked {}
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

  # Route the changed nets again, with the nets of every moved or resized cell
  foreach inst $free {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  global_route -end_incremental

  # Take the wires off every signal net and route them all again from their guides
  # A detailed route of the changed nets alone, with the other wires kept, left
  # 518 violations after its first pass and 478 at 90% of its second (M1 and M2
  # spacing, 20 minutes a pass), on the 21 pads and the marker nets of the top
  # of commit e8c7b38, and was stopped. eco.tcl routes so for the same reason.
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "Nets changed: [dict size $reroute], nets to route again from their guides: $destroyed"

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  set drc_report $::env(REPORTS_DIR)/6_0_eco_post_drc.rpt
  lappend route_args -output_drc $drc_report -verbose 1
  set start [clock seconds]
  detailed_route {*}$route_args
  puts "Detailed route took [expr {[clock seconds] - $start}] s"
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "Routing violations after the repair: $violations"
  if {$violations > 0} {
    error "detailed routing left $violations violations ($drc_report)"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has no wires after routing"
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_post_antennas.log
} else {
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(TOP_ECO_POST_OUT)

# Time the result on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco_post.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_post.spef
}
report_slack extracted
set left [slow_nets]
dict for {name slew} $left {
  puts [format "Net %s reads %.1f ps at SS after the repair" $name $slew]
}
set over 0
dict for {name slew} $left {
  if {$slew > $slew_limit} {
    incr over
  }
}
read_mode shift
report_slack extracted
puts "eco_post edits: $swapped Vt swaps, [llength $inserted] buffers, $pads hold pads, [dict size $reroute] nets routed again, $over nets over the slew limit"
