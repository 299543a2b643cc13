# Clock group measurement and balance

# Find the clock sinks below a root buffer
# The walk passes buffers, inverters and clock gates, and stops at register
# clock pins and the tiles' clk pins.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # The register groups' spokes leave the tiles' H-tree
    if {[string match clock_spoke_* [$inst getName]]} {
      continue
    }
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } else {
      lappend sinks [$iterm getName]
      continue
    }
    # The tree builder's dummy loads drive nothing
    if {$output ne "NULL"} {
      lappend sinks {*}[clock_sinks $output]
    }
  }
  return $sinks
}

# Connect clones that the tree builder left without an input
# A clone of a group's root was seen with its input unconnected, which left
# its register unclocked. It takes its original's input net.
proc connect_clock_clones {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(clock_.+)$} [$inst getName] -> original_name]} {
      continue
    }
    set input [$inst findITerm A]
    set original [$block findInst $original_name]
    if {[$input getNet] eq "NULL" && $original ne "NULL"} {
      $input connect [[$original findITerm A] getNet]
      puts "Clock groups: connected the input of [$inst getName] to that of $original_name"
    }
  }
}

# Collect the groups from their root buffers
# The tree builder's repair clones a root that drives far-apart loads, and a
# clone serves part of its original's group, so it gets the same delays.
proc find_clock_groups {} {
  set groups [dict create]
  array unset ::group_roots
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clone_[0-9]+_)?clock_root_(.+)$} [$inst getName] -> clone group] || $group eq "groups"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    dict lappend groups $group {*}[clock_sinks $output]
    lappend ::group_roots($group) [$inst getName]
  }
  return $groups
}

# Measure the tile pins' mean clock arrival, over all tiles and by tile row
# Tile t sits in row t / 4.
proc measure_tile_pins {} {
  array unset ::row_pin_mean
  set all {}
  set rows [dict create]
  foreach name [dict get $::clock_groups tiles] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    regexp {gen_tile\\?\[([0-9]+)\\?\]} $name -> tile
    lappend all $arrival
    dict lappend rows [expr {$tile / 4}] $arrival
  }
  set ::all_pin_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict for {row values} $rows {
    set ::row_pin_mean($row) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# Return the shift that puts a distribution group on the tiles' target
# The tiles' group counts TILE_CLOCK_INSERTION after the mean of all tile
# pins. A distribution group's registers must instead meet the tile
# registers of their class, TILE_INPUT_INSERTION after the mean of their own
# row's pins, plus DISTRIBUTION_LAG, so the group is measured with the
# difference added.
proc group_shift {group} {
  if {![regexp {^w2_([0-9]+)_([a-z]+)} $group -> row class]} {
    return 0.0
  }
  set insertion [expr {[dict get $::env(TILE_INPUT_INSERTION) $class] + $::env(DISTRIBUTION_LAG)}]
  return [expr {$::env(TILE_CLOCK_INSERTION) - $insertion + $::all_pin_mean - $::row_pin_mean($row)}]
}

# Measure the mean clock arrival of a group at the slow corner
# The tiles' flip-flops are clocked TILE_CLOCK_INSERTION after the tiles'
# clk pins, and a tile counts with its flip-flops. A distribution group
# counts with the shift of group_shift.
proc group_arrival {group} {
  set sum 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  set unclocked {}
  set shift [group_shift $group]
  foreach name [dict get $::clock_groups $group] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    if {$group eq "tiles"} {
      set arrival [expr {$arrival + $::env(TILE_CLOCK_INSERTION)}]
    } else {
      set arrival [expr {$arrival + $shift}]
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
  measure_tile_pins
  set arrivals [dict create]
  foreach group [dict keys $::clock_groups] {
    dict set arrivals $group [group_arrival $group]
    puts [format "Clock group %-22s mean arrival %6.1f ps, %s ps, shift %5.1f ps" $group \
      [dict get $arrivals $group] $::group_range($group) [group_shift $group]]
  }
  return $arrivals
}

# Delay the early groups at their roots
# The tiles' flip-flops set the target, since every group hangs below the
# tiles' H-tree and a delay there would move them all. Each round adds a
# buffer ahead of a group's root for each buffer delay that the group still
# lies before the target, runs the given update of placement and parasitics,
# and measures again. The stages use the tree's own buffer, so that they
# scale from corner to corner as the tiles' trees do.
proc balance_groups {stage rounds update} {
  set stage_delay 23.5
  set arrivals [report_groups]
  set target [dict get $arrivals tiles]

  # Delay every tile pin when a group lies after the tiles
  # The distribution groups aim well before the tiles' mean, and a group
  # that arrives after its target can only be mended by moving the target.
  set latest_name ""
  set latest [expr {-$stage_delay}]
  dict for {group arrival} $arrivals {
    if {$group ne "tiles" && $arrival - $target > $latest} {
      set latest [expr {$arrival - $target}]
      set latest_name $group
    }
  }
  if {$latest > $stage_delay / 2} {
    set stages [expr {int(ceil(($latest - $stage_delay / 2) / $stage_delay))}]
    puts [format "Clock groups: %s lies %.1f ps after the tiles, so every tile pin gains %d delay buffers" \
      $latest_name $latest $stages]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "dpa_tile"} {
        add_pin_stages [$inst findITerm clk] $stages ${stage}_shift
      }
    }
    uplevel #0 $update
    set arrivals [report_groups]
    set target [dict get $arrivals tiles]
  }
  puts [format "Clock groups: target arrival %.1f ps" $target]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    foreach group [dict keys $arrivals] {
      if {$group eq "tiles"} {
        continue
      }
      set stages [expr {int(($target - [dict get $arrivals $group]) / $stage_delay + 0.5)}]
      if {$stages <= 0} {
        continue
      }
      foreach root_name $::group_roots($group) {
        incr added [add_delay_stages $root_name $stages ${stage}${round}]
      }
      puts "Clock group $group: $stages delay buffers"
    }
    if {$added == 0} {
      break
    }
    uplevel #0 $update
    set arrivals [report_groups]
    set target [dict get $arrivals tiles]
  }
  foreach group [dict keys $arrivals] {
    if {[dict get $arrivals $group] > $target + $stage_delay} {
      puts [format "Clock group %s: %.1f ps after the tiles' flip-flops, which no delay can mend" \
        $group [expr {[dict get $arrivals $group] - $target}]]
    }
  }
}

# Add delay buffers ahead of a group's root
proc add_delay_stages {root_name stages tag} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set root [$block findInst $root_name]
  set kept [$root isDoNotTouch]
  $root setDoNotTouch 0
  lassign [$root getLocation] x y
  for {set index 0} {$index < $stages} {incr index} {
    set name clock_delay_${root_name}_${tag}_$index
    set input [$root findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set delayed [odb::dbNet_create $block clk_$name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $root setDoNotTouch $kept
  return $stages
}

# Remove delay buffers ahead of a group's root
# Each removed buffer's loads move to its input net. Only buffers that an
# earlier balance added are removed, and the count removed is returned.
proc remove_delay_stages {root_name stages} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set removed 0
  while {$removed < $stages} {
    set delayed [[$root findITerm A] getNet]
    set driver NULL
    foreach iterm [$delayed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clock_delay_* [$driver getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    foreach iterm [$delayed getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upstream
        $inst setDoNotTouch $kept
      }
    }
    $driver setDoNotTouch 0
    $delayed setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $delayed
    incr removed
  }
  return $removed
}

# Balance the groups again on routed wire estimates
# Each group is moved toward the given target by whole delay buffers ahead of
# its root: a group that lies more than half a buffer delay after the target
# loses buffers that an earlier balance added, and one before it gains them.
proc rebalance_groups {tag arrivals target} {
  set stage_delay 23.5
  puts [format "Clock groups: target arrival %.1f ps" $target]
  set changed 0
  foreach group [dict keys $arrivals] {
    if {$group eq "tiles"} {
      continue
    }
    set stages [expr {round(($target - [dict get $arrivals $group]) / $stage_delay)}]
    foreach root_name $::group_roots($group) {
      if {$stages > 0} {
        incr changed [add_delay_stages $root_name $stages $tag]
      } elseif {$stages < 0} {
        set removed [remove_delay_stages $root_name [expr {-$stages}]]
        incr changed $removed
        if {$removed < -$stages} {
          puts "Clock group $group: only $removed delay buffers to remove ahead of $root_name"
        }
      }
    }
    if {$stages > 0} {
      puts "Clock group $group: $stages delay buffers added"
    } elseif {$stages < 0} {
      puts "Clock group $group: [expr {-$stages}] delay buffers removed"
    }
  }
  return $changed
}

# Add delay buffers ahead of a tile's clk pin, at its leaf buffer
proc add_pin_stages {iterm stages tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set inst [$iterm getInst]
  for {set index 0} {$index < $stages} {incr index} {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set name clock_delay_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_${tag}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set delayed [odb::dbNet_create $block clk_$name]
    $delayed setSigType CLOCK
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    $net setDoNotTouch $kept
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }
  return $stages
}

# Delay the early tile clock pins to the latest one
# The H-tree is balanced on the placement's estimate, but the router puts
# its branches on different layers, and the routed tile pins of commit
# fdad01d's flow spread over 56 ps against 16 ps estimated. Each early pin
# gains tree buffers ahead of it, at its leaf buffer. With apply 0 the pins
# are only reported. The pins' mean moves by about ::tile_pin_shift.
proc balance_tile_pins {tag {apply 1} {fit 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set stage_delay 23.5
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpa_tile"} {
      set iterm [$inst findITerm clk]
      dict set arrivals $iterm [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "Tile clock pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] $latest]

  # Choose the aim that leaves the pins closest together
  # Each pin can only gain whole stages, so with fit set the aim is tried in
  # 0.5 ps steps over the stage below the latest pin.
  set best_spread 1e9
  for {set step 0} {$fit && $step < 2 * $stage_delay} {incr step} {
    set aim [expr {$latest - 0.5 * $step}]
    set ends [lmap value $values {expr {$value + $stage_delay * max(0, round(($aim - $value) / $stage_delay))}}]
    set spread [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]
    if {$spread < $best_spread - 0.05} {
      set best_spread $spread
      set latest $aim
    }
  }
  set added 0
  set ::tile_pin_shift 0.0
  array unset ::row_pin_shift
  if {!$apply} {
    return 0
  }
  dict for {iterm arrival} $arrivals {
    set stages [expr {max(0, round(($latest - $arrival) / $stage_delay))}]
    set inst [$iterm getInst]
    regexp {gen_tile\\?\[([0-9]+)\\?\]} [$inst getName] -> tile
    set row [expr {$tile / 4}]
    if {![info exists ::row_pin_shift($row)]} {
      set ::row_pin_shift($row) 0.0
    }
    set ::row_pin_shift($row) [expr {$::row_pin_shift($row) + $stages * $stage_delay / 4.0}]
    incr added [add_pin_stages $iterm $stages $tag]
    if {$stages > 0} {
      puts [format "Tile clock pin %s: %.1f ps, %d delay buffers" [$iterm getName] $arrival $stages]
    }
  }
  set ::tile_pin_shift [expr {$added * $stage_delay / [dict size $arrivals]}]
  return $added
}

# Move the distribution groups' arrivals with their rows' pins
# After balance_tile_pins, a distribution group's target moves with its own
# row's pins rather than with the mean of all pins.
proc shift_row_groups {arrivals} {
  dict for {group arrival} $arrivals {
    if {[regexp {^w2_([0-9]+)_} $group -> row]} {
      dict set arrivals $group [expr {$arrival + $::tile_pin_shift - $::row_pin_shift($row)}]
    }
  }
  return $arrivals
}
