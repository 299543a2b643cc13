# dpa_top pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set ::die_width [expr {[$die dx] / double($microns)}]
set die_height [expr {[$die dy] / double($microns)}]

# Snap a coordinate to a routing track of a layer
proc on_track {layer_name coordinate} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($coordinate * $microns - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($microns)}]
}

# Name the bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ::pin_depth 0.3
set ::edge_pins 0

# Place one pin on the west or east edge
proc place_side_pin {name side layer y} {
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
  set y [on_track $layer $y]
  set x [expr {$side eq "west" ? 0.0 : $::die_width}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $::pin_depth $width] -force_to_die_boundary
  incr ::edge_pins
}

# Place one pin on the south edge
proc place_south_pin {name layer x} {
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
  set x [on_track $layer $x]
  place_pin -pin_name $name -layer $layer -location [list $x 0.0] -pin_size [list $width $::pin_depth] -force_to_die_boundary
  incr ::edge_pins
}

# Span of the tile grid
set grid_bottom [expr {$::env(CORE_EDGE) + $::env(SOUTH_STRIP)}]
set grid_top [expr {$die_height - $::env(CORE_EDGE) - $::env(NORTH_STRIP)}]
set grid_left [expr {$::env(CORE_EDGE) + $::env(WEST_STRIP)}]
set grid_right [expr {$::die_width - $::env(CORE_EDGE) - $::env(EAST_STRIP)}]

# Operand pins on the west edge
# The beat spreads evenly over the grid's height, with valid and ready in the middle.
# Neighbouring pins alternate between M4 and M6, so that each layer keeps twice the pin pitch.
set operand_data [bus_bits op_data 648]
set operand_pins [concat [lrange $operand_data 0 323] op_valid op_ready [lrange $operand_data 324 end]]
set operand_pitch [expr {($grid_top - $grid_bottom) / [llength $operand_pins]}]
set index 0
foreach name $operand_pins {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  place_side_pin $name west $layer [expr {$grid_bottom + ($index + 0.5) * $operand_pitch}]
  incr index
}
puts "Placed [llength $operand_pins] operand pins on the west edge at a pitch of [format %.3f $operand_pitch] um"

# Result pins on the east edge
# The drain merge sits at the middle of the east strip, between the four drain chains.
set result_pins [concat [bus_bits res_data 64] res_valid res_ready]
set result_pitch 0.96
set result_bottom [expr {($grid_bottom + $grid_top) / 2.0 - [llength $result_pins] * $result_pitch / 2.0}]
set index 0
foreach name $result_pins {
  place_side_pin $name east M4 [expr {$result_bottom + $index * $result_pitch}]
  incr index
}
puts "Placed [llength $result_pins] result pins on the east edge"

# Scan, APB and reset pins on the south edge
# They start at the west corner, beside the APB block and the scan chains' ends.
set south_pins [concat [bus_bits scan_in 20] scan_en [bus_bits scan_out 20] presetn pclk \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 8] [bus_bits apb_pwdata 32] \
  [bus_bits apb_prdata 32] apb_pready apb_pslverr rst_n]
set south_pitch 0.96
set x [expr {$::env(CORE_EDGE) + 2.0}]
foreach name $south_pins {
  place_south_pin $name M5 $x
  set x [expr {$x + $south_pitch}]
}
puts "Placed [llength $south_pins] pins on the south edge"

# Core clock in the middle of the south edge
# The root of the tree then sits below the centre channel of the tile grid.
place_south_pin clk M5 [expr {($grid_left + $grid_right) / 2.0}]

# Check that every port has a place
set ports [llength [$block getBTerms]]
if {$::edge_pins != $ports} {
  error "placed $::edge_pins pins for $ports ports"
}
puts "Placed all $ports pins"
