# Floorplan and scan targets of a placed level
#
# Run as: openroad -exit -no_init scripts/check_targets.tcl
# with CHECK_LEVEL (dpa_tile or dpa_top), CHECK_ODB and CHECK_CONFIG (the level's
# flow config.mk) in the environment. Exits 1 on any miss.

set level $::env(CHECK_LEVEL)
set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
set failures 0
set checks 0

proc report_item {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_targets: pass  $text"
  } else {
    puts "check_targets: FAIL  $text"
    incr failures
  }
}

# Follow a net back through buffers to its source net
# The scan enable's buffer tree runs more than 32 buffers deep at the top once
# repair aims inside the slew limit, so the walk allows 256.
proc source_net {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc config_value {file name} {
  set handle [open $file r]
  set value ""
  while {[gets $handle line] >= 0} {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $handle
  return $value
}

# Targets by level
if {$level eq "dpa_tile"} {
  set top_layer M5
  set utilization_range {0.45 0.75}
  set side_rules {
    {clk south} {rst_n south} {scan_* south}
    {a_* west} {b_* west} {drain_in* west} {drain_load west} {drain_shift west}
    {drain_index* west} {drain_out* east}
  }
} elseif {$level eq "dpa_top"} {
  set top_layer M7
  set utilization_range {0.30 0.90}
  set side_rules {
    {op_* west} {res_* east} {apb_* south} {clk south} {pclk south}
    {rst_n south} {presetn south} {scan_* south}
  }
} else {
  puts "check_targets: FAIL  unknown level $level"
  exit 1
}

# Load the placed database
puts "check_targets: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set dbu [$block getDefUnits]

# Check the routing layer settings
set max_layer [config_value $config_file MAX_ROUTING_LAYER]
report_item [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER is $max_layer, target $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set pins_above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        incr pins_above
      }
    }
  }
}
report_item [expr {$pins_above == 0}] "$pins_above signal pin shapes above $top_layer"

# Check pin sides
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach rule $side_rules {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] == $die_x0} { lappend sides west }
  if {[$box xMax] == $die_x1} { lappend sides east }
  if {[$box yMin] == $die_y0} { lappend sides south }
  if {[$box yMax] == $die_y1} { lappend sides north }
  if {$expected ni $sides} {
    lappend misplaced "$name ($sides)"
  }
}
report_item [expr {[llength $unmatched] == 0}] "pins with no side rule: [llength $unmatched] [lrange $unmatched 0 4]"
report_item [expr {[llength $misplaced] == 0}] "pins off their edge: [llength $misplaced] [lrange $misplaced 0 4]"

# Check utilization
set cell_area 0.0
set flops 0
set plain_flops {}
set clock_gates 0
set gates_off_scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match "SDF*" $master_name]} {
    incr flops
  } elseif {[string match "DFF*" $master_name] || [string match "DHL*" $master_name] || [string match "DLL*" $master_name]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match "ICG*" $master_name]} {
    incr clock_gates
    set se_net [source_net [[$inst findITerm SE] getNet]]
    if {$se_net eq "NULL" || [$se_net getName] ne "scan_en"} {
      incr gates_off_scan
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range low high
report_item [expr {$utilization >= $low && $utilization <= $high}] [format "utilization %.3f, range %s to %s" $utilization $low $high]

# Check scan readiness
report_item [expr {$flops > 0 && [llength $plain_flops] == 0}] "$flops scan flip-flops, [llength $plain_flops] plain storage cells [lrange $plain_flops 0 4]"
report_item [expr {$clock_gates > 0 && $gates_off_scan == 0}] "$clock_gates clock gates, $gates_off_scan without SE on scan_en"

# Check the tile grid, orientation and channels at the top
if {$level eq "dpa_top"} {
  set width [expr {double($die_x1 - $die_x0) / $dbu}]
  set height [expr {double($die_y1 - $die_y0) / $dbu}]
  set ratio [expr {max($width, $height) / min($width, $height)}]
  report_item [expr {$ratio <= 1.25}] [format "outline %.1f x %.1f um, ratio %.3f, limit 1.25" $width $height $ratio]

  set tiles {}
  set turned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpa_tile"} {
      continue
    }
    lappend tiles $inst
    if {[$inst getOrient] ne "R0"} {
      lappend turned [$inst getName]
    }
  }
  report_item [expr {[llength $tiles] == 16}] "[llength $tiles] tile instances, target 16"
  report_item [expr {[llength $turned] == 0}] "tiles not in R0: $turned"

  # Measure channels between neighbours in each row and column
  set widest 0.0
  set xs {}
  set ys {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
  }
  foreach spans [list [lsort -unique $xs] [lsort -unique $ys]] {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {double([lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]) / $dbu}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  set grid_ok [expr {[llength [lsort -unique $xs]] == 4 && [llength [lsort -unique $ys]] == 4}]
  report_item $grid_ok "tiles on a 4 x 4 grid"
  report_item [expr {$widest <= 12.0 && $widest >= 0.0}] [format "widest channel %.2f um, limit 12" $widest]

  # Keep standard cells off the tiles
  set over_tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach tile $tiles {
      set tile_box [$tile getBBox]
      if {[$box xMin] < [$tile_box xMax] && [$box xMax] > [$tile_box xMin] && [$box yMin] < [$tile_box yMax] && [$box yMax] > [$tile_box yMin]} {
        incr over_tiles
        break
      }
    }
  }
  report_item [expr {$over_tiles == 0}] "$over_tiles standard cells over a tile"
}

puts "check_targets: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
