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
# pdngen makes no via between parallel shapes and trims each strap to its last M8 via, so every
# strap is first lengthened over its whole stripe. Each stripe then gets a V5 and V6 stack on
# rows 1.08 um apart, symmetric about the tile's middle. The VDD and VSS stacks of a row share
# one M6 track, and each stack has two cuts of each layer side by side, so that its landing stays
# one track high.
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set v5 [$tech findLayer V5]
set m6 [$tech findLayer M6]
set v6 [$tech findLayer V6]
set m7 [$tech findLayer M7]
set m6_tracks [$block findTrackGrid $m6]
set m6_rows [$m6_tracks getGridY]
set m6_origin [lindex $m6_rows 0]
set m6_step [expr {[lindex $m6_rows 1] - $m6_origin}]
set landing_height [$m6 getWidth]
set row_pitch [expr {round(1.08 * $microns)}]

# Build the two-cut vias of a stack
# The V5 cuts keep the 0.058 um pitch of pdngen's own V5 arrays, and the V6 cuts the 0.078 um
# pitch that the deck's V6 spacing needs.
proc micron_box {object layer left bottom right top} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $object $layer [expr {round($left * $microns)}] [expr {round($bottom * $microns)}] \
    [expr {round($right * $microns)}] [expr {round($top * $microns)}]
}
set lower_via [$block findVia tile_stack_v5]
if {$lower_via eq "NULL"} {
  set lower_via [odb::dbVia_create $block tile_stack_v5]
  micron_box $lower_via $m5 -0.041 -0.027 0.041 0.027
  micron_box $lower_via $m6 -0.052 -0.016 0.052 0.016
  foreach centre {-0.029 0.029} {
    micron_box $lower_via $v5 [expr {$centre - 0.012}] -0.016 [expr {$centre + 0.012}] 0.016
  }
}
set upper_via [$block findVia tile_stack_v6]
if {$upper_via eq "NULL"} {
  set upper_via [odb::dbVia_create $block tile_stack_v6]
  micron_box $upper_via $m6 -0.066 -0.016 0.066 0.016
  micron_box $upper_via $m7 -0.055 -0.027 0.055 0.027
  foreach centre {-0.039 0.039} {
    micron_box $upper_via $v6 [expr {$centre - 0.016}] -0.016 [expr {$centre + 0.016}] 0.016
  }
}
set landing_half [expr {round(0.066 * $microns)}]
set stacks 0
set lengthened 0
set uncovered 0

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
    set tile_box [$inst getBBox]
    set middle [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}]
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
        set covered 0
        foreach strap $straps {
          lassign $strap strap_left strap_bottom strap_right strap_top
          if {$strap_left > [$stripe xMin] || $strap_right < [$stripe xMax]} {
            continue
          }
          if {$strap_top < [$tile_box yMin] || $strap_bottom > [$tile_box yMax]} {
            continue
          }
          set covered 1
          # Lengthen the strap over the stripe
          if {$strap_bottom > [$stripe yMin] || $strap_top < [$stripe yMax]} {
            odb::dbSBox_create $stack_wire $m7 $strap_left [expr {min($strap_bottom, [$stripe yMin])}] \
              $strap_right [expr {max($strap_top, [$stripe yMax])}] STRIPE
            incr lengthened
          }
          break
        }
        if {!$covered} {
          incr uncovered
          continue
        }
        set first [expr {$middle - (($middle - [$stripe yMin] - $row_pitch / 4) / $row_pitch) * $row_pitch}]
        for {set y $first} {$y < [$stripe yMax] - $row_pitch / 4} {incr y $row_pitch} {
          set track_y [expr {$m6_origin + round(($y - $m6_origin) / double($m6_step)) * $m6_step}]
          odb::dbSBox_create $stack_wire $lower_via $x $track_y STRIPE
          odb::dbSBox_create $stack_wire $upper_via $x $track_y STRIPE
          odb::dbSBox_create $stack_wire $m6 [expr {$x - $landing_half}] [expr {$track_y - $landing_height / 2}] \
            [expr {$x + $landing_half}] [expr {$track_y + $landing_height / 2}] STRIPE
          incr stacks
        }
      }
    }
  }
}
if {$uncovered} {
  error "pdn_post: $uncovered tile stripes have no M7 strap above them"
}
puts "pdn_post: lengthened $lengthened M7 straps over the tiles' stripes"
puts "pdn_post: added $stacks via stacks from the tiles' M5 stripes to the M7 straps"
