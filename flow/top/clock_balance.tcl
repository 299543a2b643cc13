# Clock tree balance between the groups

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Measure the mean clock arrival of each group at the slow corner
# The tiles' flip-flops are clocked TILE_CLOCK_INSERTION after the tiles'
# clk pins, and a tile counts with its flip-flops.
proc group_arrival {group} {
  set sum 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  set unclocked {}
  foreach name [dict get $::clock_groups $group] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    if {$group eq "tiles"} {
      set arrival [expr {$arrival + $::env(TILE_CLOCK_INSERTION)}]
    }
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  if {[llength $unclocked] > 0} {
    puts "Clock group $group: [llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
  }
  set ::group_range($group) [format "%6.1f to %6.1f" $earliest $latest]
  return [expr {$sum / $count}]
}

proc report_groups {} {
  set arrivals [dict create]
  foreach group [dict keys $::clock_groups] {
    dict set arrivals $group [group_arrival $group]
    puts [format "Clock group %-12s mean arrival %6.1f ps, %s ps" $group [dict get $arrivals $group] \
      $::group_range($group)]
  }
  return $arrivals
}

# Delay the early groups at their roots
# The latest group sets the target. Each round adds a buffer ahead of a
# group's root for each buffer delay that the group still lies before it.
foreach net $::tile_tree_nets {
  unset_dont_touch [get_nets [$net getName]]
}
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stage_delay 19.0
set block [ord::get_db_block]
set arrivals [report_groups]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "Clock groups: target arrival %.1f ps" $target]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach group [dict keys $arrivals] {
    set stages [expr {int(($target - [dict get $arrivals $group]) / $stage_delay + 0.3)}]
    if {$stages <= 0} {
      continue
    }
    set root [$block findInst clock_root_$group]
    lassign [$root getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [$root findITerm A]
      set net [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master clock_delay_${group}_${round}_$stage]
      set delayed [odb::dbNet_create $block clk_delay_${group}_${round}_$stage]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $input disconnect
      $input connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "Clock group $group: $stages delay buffers"
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [report_groups]
  set target [tcl::mathfunc::max $target {*}[dict values $arrivals]]
}
global_connect
report_clock_skew -setup

# Repair setup and hold, then legalize
# The constraints are read again, since their port budgets count from the
# registers' mean clock arrival, which the delays above have moved. The setup
# margin leaves room for the routing still to come, since setup read 125 ps
# worse on the global routes than after the first tree.
if {[info exists ::env(TOP_CLOCK_STUDY)]} {
  return
}
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
