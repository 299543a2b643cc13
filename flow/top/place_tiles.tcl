# Tile grid placement

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the tiles and their numbers
# Tile t is the one whose scan_in pin is driven by the port scan_in[t].
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpa_tile"} {
    continue
  }
  set net [[$inst findITerm scan_in] getNet]
  set number ""
  foreach port [$net getBTerms] {
    regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> number
  }
  if {$number eq ""} {
    error "[$inst getName] has no scan_in port on its scan_in pin"
  }
  dict set tiles $number $inst
}
if {[dict size $tiles] != 16} {
  error "found [dict size $tiles] tiles, not 16"
}

# Set the grid's pitch and origin
# Origins fall on 0.432 um in x and 2.16 um in y, where the tile's own rows and M2 to M5 tracks meet the top's.
set master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($microns)}]
set tile_height [expr {[$master getHeight] / double($microns)}]
set step_x 0.432
set step_y 2.16
set pitch_x [expr {floor(($tile_width + $::env(TILE_CHANNEL)) / $step_x) * $step_x}]
set pitch_y [expr {floor(($tile_height + $::env(TILE_CHANNEL)) / $step_y) * $step_y}]
set grid_x [expr {ceil(($::env(CORE_EDGE) + $::env(WEST_STRIP)) / $step_x) * $step_x}]
set grid_y [expr {ceil(($::env(CORE_EDGE) + $::env(SOUTH_STRIP)) / $step_y) * $step_y}]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
puts [format "Tile %.3f x %.3f um, channels %.3f um (vertical) and %.3f um (horizontal)" \
  $tile_width $tile_height $channel_x $channel_y]
if {$channel_x > 12.0 || $channel_y > 12.0} {
  error "a channel is wider than 12 um"
}

# Place tile t at row t / 4 (south first) and column t mod 4 (west first)
dict for {number inst} $tiles {
  set row [expr {$number / 4}]
  set column [expr {$number % 4}]
  set x [expr {round(($grid_x + $column * $pitch_x) * $microns)}]
  set y [expr {round(($grid_y + $row * $pitch_y) * $microns)}]
  $inst setOrient R0
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
}

# Check that the grid lies inside the core
set grid_right [expr {round(($grid_x + 3 * $pitch_x + $tile_width) * $microns)}]
set grid_top [expr {round(($grid_y + 3 * $pitch_y + $tile_height) * $microns)}]
if {$grid_right > [$core xMax] || $grid_top > [$core yMax]} {
  error "the tile grid does not fit in the core"
}
puts [format "Placed 16 tiles from (%.3f, %.3f) to (%.3f, %.3f)" $grid_x $grid_y \
  [expr {$grid_right / double($microns)}] [expr {$grid_top / double($microns)}]]

# Keep logic out of the channels and the north margin
# The blockages are soft, so that the global placer fills only the strips, while repair and clock
# buffers can still be legalized in the channels.
set left [expr {round($grid_x * $microns)}]
set bottom [expr {round($grid_y * $microns)}]
set channel_width [expr {round($channel_x * $microns)}]
set channel_height [expr {round($channel_y * $microns)}]
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$left + round(($column * $pitch_x) * $microns) - $channel_width}]
  set blockage [odb::dbBlockage_create $block $x $bottom [expr {$x + $channel_width}] $grid_top]
  $blockage setSoft
}
for {set row 1} {$row < 4} {incr row} {
  set y [expr {$bottom + round(($row * $pitch_y) * $microns) - $channel_height}]
  set blockage [odb::dbBlockage_create $block $left $y $grid_right [expr {$y + $channel_height}]]
  $blockage setSoft
}
set blockage [odb::dbBlockage_create $block $left $grid_top $grid_right [$core yMax]]
$blockage setSoft

# Keep the south strip east of tile column 0 free
# The APB registers, the crossing and the reset synchronizers belong beside their pins at the west
# end of the south strip. Without this the placer drew the sequencer and the operand control there,
# far from the operand pins.
set blockage [odb::dbBlockage_create $block [expr {$left + round($pitch_x * $microns)}] [$core yMin] $grid_right $bottom]
$blockage setSoft
puts "Blocked the channels, the north margin and the south strip east of tile column 0 for global placement"
