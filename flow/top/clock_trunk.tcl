# Top clock trunk

source [file join [file dirname [info script]] .. common cts_wire.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# Add a clock buffer that drives a new net
proc clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Find the tile array
set tiles {}
set array_xmin 1e12
set array_ymin 1e12
set array_xmax -1e12
set array_ymax -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpa_tile"} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  set array_xmin [expr {min($array_xmin, [$box xMin])}]
  set array_ymin [expr {min($array_ymin, [$box yMin])}]
  set array_xmax [expr {max($array_xmax, [$box xMax])}]
  set array_ymax [expr {max($array_ymax, [$box yMax])}]
}
set array_xmid [expr {($array_xmin + $array_xmax) / 2}]
set array_ymid [expr {($array_ymin + $array_ymax) / 2}]

# Sort the register sinks of clk into groups
# Registers go to the strip they sit in, and those in the channels between
# the tiles to a group of their own. Each clock gate on the west side is
# a group, since the gated branches there differ in size, and the result
# FIFO's gates on the east side form one group.
set clock_net [$block findNet clk]
set groups [dict create]
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  # Judge a register by its centre, since one whose origin lies just inside
  # the array's edge sits in the strip beside it, not in a channel
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$master eq "dpa_tile"} {
    lappend tile_pins $iterm
    continue
  } elseif {[string match ICG* $master] && $x < $array_xmid} {
    set group gate_[llength [dict keys [dict filter $groups key gate_*]]]
  } elseif {[string match ICG* $master]} {
    set group gates_east
  } elseif {$x < $array_xmin} {
    set group west
  } elseif {$x > $array_xmax} {
    set group east
  } elseif {$y < $array_ymin} {
    set group south
  } elseif {$y > $array_ymax} {
    set group north
  } else {
    set group channels
  }
  dict lappend groups $group $iterm
}

# Find the centre of a list of pins
proc pin_centre {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Drive each register group from a root buffer at its centre
# The group roots hang on a net of their own, driven from next to the clk
# port, and the tree builder builds a tree over them and one under each. The
# tiles' tree, which has the tiles' own insertion to make up for, takes the
# port's net alone.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set groups_net [clock_buffer clock_root_groups $clock_net [$port_box xMin] [expr {[$port_box yMax] + $microns}]]
set clock_nets [list [$groups_net getName]]
foreach group [lsort [dict keys $groups]] {
  set iterms [dict get $groups $group]
  lassign [pin_centre $iterms] x y
  set net [clock_buffer clock_root_$group $groups_net $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets [$net getName]
  puts [format "Clock group %-12s %5d sinks, root at (%.1f, %.1f)" $group [llength $iterms] \
    [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}

# Build an H-tree to the tile pins
# Each tile pin gets a leaf buffer just below it, in the channel or the south
# strip. The leaves are split in halves, across the rows first, down to
# single leaves, with one buffer at the centre of each half. On the 4 by 4
# grid every buffer then sits in a channel and every pin sees the same wire
# lengths. The nets stay out of the tree builder's list and are kept from
# its repair.
proc distinct_count {values} {
  return [llength [lsort -unique $values]]
}

proc build_tile_tree {input leaves name} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] x y iterm
    set tile_net [clock_buffer $name $input $x $y]
    $iterm disconnect
    $iterm connect $tile_net
    lappend ::tile_tree_nets $tile_net
    return
  }
  set columns [distinct_count [lmap leaf $leaves {lindex $leaf 0}]]
  set rows [distinct_count [lmap leaf $leaves {lindex $leaf 1}]]
  set axis [expr {$columns > $rows ? 0 : 1}]
  set sorted [lsort -integer -index $axis $leaves]
  set half [expr {[llength $sorted] / 2}]
  set index 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $part {lindex $leaf 1}]] / [llength $part]}]
    if {[llength $part] == 1} {
      build_tile_tree $input $part ${name}_$index
    } else {
      set net [clock_buffer ${name}_$index $input $x $y]
      lappend ::tile_tree_nets $net
      build_tile_tree $net $part ${name}_$index
    }
    incr index
  }
}

set pin_gap [expr {4 * $microns}]
set leaves {}
foreach iterm $tile_pins {
  lassign [pin_centre [list $iterm]] x y
  lappend leaves [list $x [expr {$y - $pin_gap}] $iterm]
}
set root_x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 0}]] / [llength $leaves]}]
set root_y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 1}]] / [llength $leaves]}]
set ::tile_tree_nets {}
set tile_root [clock_buffer clock_root_tiles $clock_net $root_x $root_y]
lappend ::tile_tree_nets $tile_root
build_tile_tree $tile_root $leaves clock_tile
foreach net $::tile_tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "Clock group tiles: H-tree to [llength $tile_pins] pins from ([expr {double($root_x) / $microns}],\
  [expr {double($root_y) / $microns}])"
global_connect

# List the gated nets and pclk
# With a net list the tree builder builds only the listed nets, so every
# clock gate's output must be named.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets pclk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -distance_between_buffers 60 -clk_nets [join $clock_nets " "]]
puts "Clock nets for the tree builder: [llength $clock_nets]"
