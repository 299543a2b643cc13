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

# Core grid
# M1 and M2 rails, M5 to M7 straps over the strips, and the chip's M8 and M9 grid over everything.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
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

# Tile grid: M7 straps straight above the tile's M5 stripes
# Every second stripe pair gets a strap pair: VSS above one pair's VSS stripe and VDD above the
# next pair's VDD stripe, so that the two straps keep clear of each other. Their vias to M5 have
# short M6 landings, and M6 carries no strap over a tile.
set strap_width 0.544
set ground_centre [expr {[lindex $ground_centres 0] / double($microns)}]
set power_centre [expr {[lindex $power_centres 1] / double($microns)}]
set strap_pitch [expr {2 * $stripe_pitch / double($microns)}]
# pdngen takes the offset of a macro grid strap at its centre line
set strap_offset $ground_centre
set strap_spacing [expr {$power_centre - $ground_centre - $strap_width}]
if {$strap_spacing <= 0 || 2 * ($strap_spacing + $strap_width) > $strap_pitch} {
  error "the tile's stripes leave no room for M7 straps"
}
puts [format "Tile stripes every %.3f um; M7 straps every %.3f um from %.3f um" \
  [expr {$stripe_pitch / double($microns)}] $strap_pitch $strap_offset]
define_pdn_grid -name tile -macro -cells dpa_tile -voltage_domains CORE \
  -halo {0.864 0.54 0.864 0.54} -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with GROUND
add_pdn_connect -grid tile -layers {M5 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
