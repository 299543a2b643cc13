# dpa_top power grid

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M6 straps off the tiles
# M6 is the only horizontal signal layer over the tiles. Temporary M6 obstructions over the tiles
# keep the core grid's M6 straps to the strips and channels. pdn_post.tcl removes them.
set m6 [[[ord::get_db] getTech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Cover each tile on M5 in the top's own block
# The top reads a view of the tile without its M5 obstruction, since the global router takes
# about half of the layer above a macro's obstruction, but only what lies under it for an
# obstruction of the block. This cover keeps the top's wires and straps off the tile's M5 and
# stays for routing. It leaves a window around each of the tile's M5 signal pins for their
# access vias.
set m5 [[[ord::get_db] getTech] findLayer M5]
set window_side [expr {round(0.2 * $microns)}]
set window_depth [expr {round(0.6 * $microns)}]
set m5_covers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpa_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]

  # Collect the windows along the south edge
  set windows {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {"M5" ni $layers} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[llength [lsort -unique $layers]] > 1 || [$pin_box yMin] > $y_min + $window_depth} {
      error "pin [$iterm getName] is not a single M5 shape on the tile's south edge"
    }
    lappend windows [list [expr {[$pin_box xMin] - $window_side}] [expr {[$pin_box xMax] + $window_side}]]
  }

  # Cover the tile above the windows, then between them
  odb::dbObstruction_create $block $m5 $x_min [expr {$y_min + $window_depth}] $x_max $y_max
  set left $x_min
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window window_left window_right
    if {$window_left > $left} {
      odb::dbObstruction_create $block $m5 $left $y_min $window_left [expr {$y_min + $window_depth}]
      incr m5_covers
    }
    set left [expr {max($left, $window_right)}]
  }
  odb::dbObstruction_create $block $m5 $left $y_min $x_max [expr {$y_min + $window_depth}]
  incr m5_covers 2
  puts "M5 cover over [$inst getName]: [llength $windows] pin windows"
}
puts "Tiles covered on M5 by $m5_covers obstructions"

# Core grid
# M1 and M2 rails, M5 to M7 straps over the strips, and the chip's M8 and M9 grid over everything.
# The rails are only 0.018 um wide, so the M5 straps of each rail stand 5.4 um apart. At 10.8 um
# the rails at the east edge of the west strip ran 6 um to the nearest strap. M8 and M9 are at the
# kit's maximum width of 2 um. The bump sites sit on every second M9 strap of their rail, so M9
# keeps its pitch of 21.6 um for each rail and M8 is doubled instead.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch 10.8 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Find the tile's M5 stripes
# The tile's supply pins are pairs of M5 stripes, VSS just east of VDD, at a fixed pitch.
proc stripe_centres {master net_name} {
  set centres {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer $centres]
}
set tile_master [[ord::get_db] findMaster dpa_tile]
set power_centres [stripe_centres $tile_master VDD]
set ground_centres [stripe_centres $tile_master VSS]
set stripe_pitch [expr {[lindex $power_centres 1] - [lindex $power_centres 0]}]

# Tile grid: a pair of M7 straps above each pair of the tile's M5 stripes
# Each strap covers the stripe of its own rail, and the pair is centred on the stripe pair, so
# that every stripe of the tile gets its own strap. pdn_post.tcl adds the vias to M5, with short
# M6 landings, and M6 carries no strap over a tile.
set strap_width 0.288
set strap_spacing 0.072
set pair_centre [expr {([lindex $power_centres 0] + [lindex $ground_centres 0]) / 2.0 / $microns}]
# pdngen takes the offset of a macro grid strap at its centre line
set strap_offset [expr {$pair_centre - ($strap_width + $strap_spacing) / 2}]
set strap_pitch [expr {$stripe_pitch / double($microns)}]
puts [format "Tile stripes every %.3f um; M7 strap pairs every %.3f um from %.3f um" \
  $strap_pitch $strap_pitch $strap_offset]

# The halo above and below a tile is half a row. The rows stop 0.54 um from a tile, and with an
# equal halo pdngen left the rail at their edge without a via to M5.
define_pdn_grid -name tile -macro -cells dpa_tile -voltage_domains CORE \
  -halo {0.864 0.27 0.864 0.27} -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid tile -layers {M5 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
