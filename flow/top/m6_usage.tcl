# M6 use over the tile rows

# Count, for each tile, the nets whose M6 route guides cross the tile's vertical centre line within
# its tile row. M6 is the only horizontal layer over the tiles, so this is the row's M6 load.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set microns [$block getDbUnitsPerMicron]
set track_pitch [$m6 getPitch]

# Collect the tiles by row and column
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile"} {
    lappend tiles $inst
  }
}

# Count the crossing nets of each tile
set counts {}
foreach inst $tiles {
  dict set counts [$inst getName] 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m6} {
      lappend boxes [$guide getBox]
    }
  }
  if {![llength $boxes]} {
    continue
  }
  foreach inst $tiles {
    set tile [$inst getBBox]
    set centre [expr {([$tile xMin] + [$tile xMax]) / 2}]
    foreach box $boxes {
      if {[$box xMin] <= $centre && [$box xMax] >= $centre && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
        dict incr counts [$inst getName]
        break
      }
    }
  }
}

# Report each tile by its row and column
set rows [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] yMin}]]
set columns [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
set report [open $::env(M6_REPORT) w]
puts $report "row,column,m6_nets,m6_tracks,use_pct"
foreach inst $tiles {
  set tile [$inst getBBox]
  set row [lsearch $rows [$tile yMin]]
  set column [lsearch $columns [$tile xMin]]
  set tracks [expr {[$tile getDY] / $track_pitch}]
  set nets [dict get $counts [$inst getName]]
  lappend lines [format "%d,%d,%d,%d,%.1f" $row $column $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
foreach line [lsort $lines] {
  puts $report $line
  puts "M6 over tile (row,column,nets,tracks,%): $line"
}
close $report
puts "Wrote $::env(M6_REPORT)"
