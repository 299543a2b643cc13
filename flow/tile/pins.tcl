# Tile pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set columns 4
set band_height [expr {[$core dy] / $columns}]

# Return the ports of a bus, bit 0 first
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Return the tracks of a layer between two coordinates
proc tracks_between {layer_name direction low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$direction eq "y"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set found {}
  foreach position $positions {
    if {$position >= $low && $position <= $high} {
      lappend found $position
    }
  }
  return $found
}

# Spread pins evenly over a list of tracks
proc spread_pins {pins tracks} {
  set placed {}
  set count [llength $pins]
  if {$count == 0} {
    return $placed
  }
  if {$count > [llength $tracks]} {
    utl::error FLW 701 "[llength $tracks] tracks for $count pins"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend placed [lindex $pins $i] [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
  }
  return $placed
}

# Place one pin on an edge
proc put_pin {name layer edge position} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set length 0.24
  set width 0.024
  set position [expr {double($position) / $unit}]
  switch $edge {
    west {
      place_pin -pin_name $name -layer $layer -location [list [expr {$length / 2}] $position] \
        -pin_size [list $length $width]
    }
    east {
      set x [expr {double([$die xMax]) / $unit - $length / 2}]
      place_pin -pin_name $name -layer $layer -location [list $x $position] \
        -pin_size [list $length $width]
    }
    south {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$length / 2}]] \
        -pin_size [list $width $length]
    }
  }
}

# Keep pins off the band edges
set edge_keepout [expr {int(0.3 * $unit)}]

# Split the inputs that feed every column over the middle bands
set broadcast [concat [bus_bits a_valid] [bus_bits a_first] [bus_bits a_row] [bus_bits a_data] \
  [bus_bits b_load] [bus_bits drain_load] [bus_bits drain_shift] [bus_bits drain_index]]
set half [expr {([llength $broadcast] + 1) / 2}]
set shared(1) [lrange $broadcast 0 [expr {$half - 1}]]
set shared(2) [lrange $broadcast $half end]
set shared(0) {}
set shared(3) {}

set b_bits [bus_bits b_data]
set drain_in_bits [bus_bits drain_in]
set drain_out_bits [bus_bits drain_out]
set drain_per_band [expr {[llength $drain_in_bits] / $columns}]

for {set column 0} {$column < $columns} {incr column} {
  set low [expr {[$core yMin] + int($column * $band_height) + $edge_keepout}]
  set high [expr {[$core yMin] + int(($column + 1) * $band_height) - $edge_keepout}]
  set tracks [tracks_between M4 y $low $high]

  # Put the drain bits of this band on the same tracks west and east
  set drain_tracks {}
  set other_tracks $tracks
  if {$drain_per_band > 0} {
    set first [expr {$column * $drain_per_band}]
    set last [expr {$first + $drain_per_band - 1}]
    set drain_in_band [lrange $drain_in_bits $first $last]
    set drain_out_band [lrange $drain_out_bits $first $last]
    set step [expr {double([llength $tracks]) / $drain_per_band}]
    set indexes {}
    for {set i 0} {$i < $drain_per_band} {incr i} {
      lappend indexes [expr {int(($i + 0.5) * $step)}]
    }
    set other_tracks {}
    for {set i 0} {$i < [llength $tracks]} {incr i} {
      set near 0
      foreach index $indexes {
        if {abs($i - $index) <= 1} {
          set near 1
        }
      }
      if {$near} {
        if {$i in $indexes} {
          lappend drain_tracks [lindex $tracks $i]
        }
      } else {
        lappend other_tracks [lindex $tracks $i]
      }
    }
    foreach {pin position} [spread_pins $drain_in_band $drain_tracks] {
      put_pin $pin M4 west $position
    }
    foreach {pin position} [spread_pins $drain_out_band $drain_tracks] {
      put_pin $pin M4 east $position
    }
  }

  # Place B of this column and its share of the broadcast inputs
  set b_first [expr {$column * 72}]
  set west_pins [concat [lrange $b_bits $b_first [expr {$b_first + 71}]] $shared($column)]
  foreach {pin position} [spread_pins $west_pins $other_tracks] {
    put_pin $pin M4 west $position
  }
}

# Place clock, reset and scan on the south edge, the clock in the middle
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set pitch [expr {int(2.0 * $unit)}]
set south_tracks [tracks_between M5 x [expr {$middle - 3 * $pitch}] [expr {$middle + 3 * $pitch}]]
set south_pins [concat [bus_bits scan_in] [bus_bits scan_en] [bus_bits rst_n] [bus_bits clk] \
  [bus_bits scan_out]]
foreach {pin position} [spread_pins $south_pins $south_tracks] {
  put_pin $pin M5 south $position
}

# Stop on a port left without a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 702 "Port [$bterm getName] has no place on the tile's edges"
  }
}
