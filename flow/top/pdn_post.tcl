# Free M6 over the tiles

# The flow runs pdngen right after pdn.tcl, so the temporary M6 covers over
# the tiles are removed here, once the grid is built.
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile"} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Remove each M6 obstruction that covers exactly one tile
set removed 0
foreach cover [$block getObstructions] {
  set box [$cover getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} {
    continue
  }
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $tile_boxes} {
    odb::dbObstruction_destroy $cover
    incr removed
  }
}
puts "pdn_post: removed $removed M6 covers over the tiles"

# Join the tile's M5 stripes to the M7 straps above them
# pdngen makes no via between parallel shapes, so each strap gets a V5 and V6 stack every 4.32 um
# along the stripe. The stack's M6 landing is one track high and as wide as the stripe, so that it
# takes a single M6 track over a short length.
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set lower_via [$tech findVia VIA56]
set upper_via [$tech findVia VIA67]
set m6_tracks [$block findTrackGrid $m6]
set m6_rows [$m6_tracks getGridY]
set m6_origin [lindex $m6_rows 0]
set m6_step [expr {[lindex $m6_rows 1] - $m6_origin}]
set landing_height [$m6 getWidth]
set row_pitch [expr {round(4.32 * $microns)}]
set stacks 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stack_wire [odb::dbSWire_create $net ROUTED]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dpa_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $net_name} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer stripe
        if {[$layer getName] ne "M5"} {
          continue
        }
        set x [expr {([$stripe xMin] + [$stripe xMax]) / 2}]
        foreach strap $straps {
          lassign $strap strap_left strap_bottom strap_right strap_top
          if {$strap_left > [$stripe xMin] || $strap_right < [$stripe xMax]} {
            continue
          }
          set bottom [expr {max([$stripe yMin], $strap_bottom) + $row_pitch / 2}]
          set top [expr {min([$stripe yMax], $strap_top)}]
          for {set y $bottom} {$y < $top} {incr y $row_pitch} {
            set track_y [expr {$m6_origin + round(($y - $m6_origin) / double($m6_step)) * $m6_step}]
            odb::dbSBox_create $stack_wire $lower_via $x $track_y STRIPE
            odb::dbSBox_create $stack_wire $upper_via $x $track_y STRIPE
            odb::dbSBox_create $stack_wire $m6 [$stripe xMin] [expr {$track_y - $landing_height / 2}] \
              [$stripe xMax] [expr {$track_y + $landing_height / 2}] STRIPE
            incr stacks
          }
        }
      }
    }
  }
}
puts "pdn_post: added $stacks via stacks from the tiles' M5 stripes to the M7 straps"
