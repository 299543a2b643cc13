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

# Lay a chain of clock buffers along an L-shaped path
# Buffers stand every 50 um at most, so that no wire of the trunk is long
# enough for its delay to be mostly wire. With isolate set, the first buffer
# stands at the start, so that the path adds only one buffer's input to the
# net that it leaves. The chain's output net is returned.
set ::trunk_nets {}
proc buffered_path {input x0 y0 x1 y1 vertical_first isolate name} {
  set step [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$vertical_first} {
    set corner_x $x0
    set corner_y $y1
  } else {
    set corner_x $x1
    set corner_y $y0
  }
  set first_leg [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
  set length [expr {$first_leg + abs($x1 - $corner_x) + abs($y1 - $corner_y)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set stage [expr {$isolate ? 0 : 1}]} {$stage < $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    if {$along <= $first_leg} {
      set fraction [expr {$first_leg > 0 ? $along / $first_leg : 0.0}]
      set x [expr {$x0 + ($corner_x - $x0) * $fraction}]
      set y [expr {$y0 + ($corner_y - $y0) * $fraction}]
    } else {
      set fraction [expr {($along - $first_leg) / ($length - $first_leg)}]
      set x [expr {$corner_x + ($x1 - $corner_x) * $fraction}]
      set y [expr {$corner_y + ($y1 - $corner_y) * $fraction}]
    }
    set input [clock_buffer ${name}_$stage $input $x $y]
    lappend ::trunk_nets $input
  }
  return $input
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

# Find the tile rows
set ::row_centres [lsort -unique -integer [lmap tile $tiles {
  set box [$tile getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}]]

proc nearest_row {y} {
  set best 0
  set index 0
  foreach centre $::row_centres {
    if {abs($y - $centre) < abs($y - [lindex $::row_centres $best])} {
      set best $index
    }
    incr index
  }
  return $best
}

# Split each large clock gate of the west strip by tile row
# W0's gate drives 648 registers along the whole west edge, and the one tree
# below it spread them over 54 ps once routed, which broke the port-register
# skew. A copy of the gate for each tile row gives that row's registers a
# small tree of their own, hung on the row's node like its distribution
# registers. The copies share the gate's enable and test enable.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set row_sinks [dict create]
  set west_count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $array_xmin} {
      incr west_count
    }
    dict lappend row_sinks [nearest_row [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
  }
  if {$west_count < 256 || [dict size $row_sinks] < 2} {
    continue
  }
  set kept_row [lindex [lsort -integer [dict keys $row_sinks]] 0]
  foreach row [lsort -integer [dict keys $row_sinks]] {
    if {$row == $kept_row} {
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_row_$row"]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set row_net [odb::dbNet_create $block "[$gated getName]_row_$row"]
    $row_net setSigType CLOCK
    [$copy findITerm GCLK] connect $row_net
    foreach iterm [dict get $row_sinks $row] {
      $iterm disconnect
      $iterm connect $row_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    puts "Clock gates: [$copy getName] takes [llength [dict get $row_sinks $row]] registers of tile row $row"
  }
}

# Move each clock gate to the centre of its registers
# The placer leaves a gate next to the logic of its enable, and W0's gate,
# whose 648 registers run along the whole west edge, stood at the strip's
# south end, where its tree took 350 ps. From the centre the gated tree is
# half as long. Detailed placement after the tree legalizes the gates.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  }
}

# Find the tile row and input class that a register feeds
# The tile clocks its B shadow registers, its A and tag registers and its
# control registers at different delays after its clk pin, so each class of
# distribution register is balanced to its own class (TILE_INPUT_INSERTION).
# The walk passes repair buffers. A clock gate takes the class of the
# registers that it clocks.
set ::input_classes {b_data shadow a_data operand a_first operand a_row operand \
  a_valid control rst_n control drain_load control drain_shift control drain_index control}

proc driven_tile_class {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dpa_tile"} {
      set pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
      if {[dict exists $::input_classes $pin]} {
        set box [$inst getBBox]
        return [list [nearest_row [expr {([$box yMin] + [$box yMax]) / 2}]] [dict get $::input_classes $pin]]
      }
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [driven_tile_class $output [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc tile_input_class {inst} {
  set gate_output [$inst findITerm GCLK]
  if {$gate_output ne "NULL"} {
    set gated [$gate_output getNet]
    if {$gated eq "NULL"} {
      return ""
    }
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        set found [tile_input_class [$iterm getInst]]
        if {$found ne ""} {
          return $found
        }
      }
    }
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set found [driven_tile_class [$iterm getNet] 0]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Sort the register sinks of clk into groups
# A distribution register goes to the group of its tile row and input class,
# wherever the placer put it. Other registers go to the strip they sit in,
# and those in the channels between the tiles to a group of their own. The
# west strip is split by tile row. Each clock gate on the west side is a
# group, since the gated branches there differ in size, and the result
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
  }
  if {[string match ICG* $master] && $x < $array_xmid} {
    set group gate_[llength [dict keys [dict filter $groups key gate_*]]]
  } elseif {[string match ICG* $master]} {
    set group gates_east
  } elseif {$x < $array_xmin} {
    set group west_[nearest_row $y]
  } elseif {$x > $array_xmax} {
    set group east
  } elseif {$y < $array_ymin} {
    set group south
  } elseif {$y > $array_ymax} {
    set group north
  } else {
    set group channels
  }

  # Give a distribution register the group of its row and class
  # Registers that the placer put outside the west strip keep a group of
  # their own by place, since one tree over the whole row spread its
  # registers over 95 ps.
  set class [tile_input_class $inst]
  if {$class ne ""} {
    lassign $class row name
    if {[string match ICG* $master]} {
      set group w2_${row}_${name}_gate
    } elseif {[string match west_* $group]} {
      set group w2_${row}_$name
    } else {
      set group w2_${row}_${name}_$group
    }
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

proc path_stages {x0 y0 x1 y1} {
  set step [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
}

proc build_tile_tree {input input_x input_y input_depth leaves name} {
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] x y iterm
    set branch [buffered_path $input $input_x $input_y $x $y 0 0 ${name}_wire]
    set tile_net [clock_buffer $name $branch $x $y]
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
      build_tile_tree $input $input_x $input_y $input_depth $part ${name}_$index
    } else {
      set branch [buffered_path $input $input_x $input_y $x $y 0 0 ${name}_${index}_wire]
      set net [clock_buffer ${name}_$index $branch $x $y]
      set depth [expr {$input_depth + [path_stages $input_x $input_y $x $y]}]
      lappend ::tree_nodes [list $x $y $net $depth]
      lappend ::tile_tree_nets $net
      # Keep each tile row's node for the register groups
      if {[distinct_count [lmap leaf $part {lindex $leaf 1}]] == 1} {
        lappend ::row_nodes [list $x $y $net]
      }
      build_tile_tree $net $x $y $depth $part ${name}_$index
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
set ::row_nodes {}

# Buffer the trunk from the clk port to the H-tree's root
# It runs along the south strip and up the middle channel.
# Every register of the top and every tile shares this trunk.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + $microns}]
set trunk [buffered_path $clock_net $port_x $port_y $root_x $root_y 0 1 clock_trunk]
set tile_root [clock_buffer clock_root_tiles $trunk $root_x $root_y]
lappend ::tile_tree_nets $tile_root
set ::tree_nodes [list [list $root_x $root_y $tile_root 0]]
build_tile_tree $tile_root $root_x $root_y 0 $leaves clock_tile
puts "Clock group tiles: H-tree to [llength $tile_pins] pins from ([expr {double($root_x) / $microns}],\
  [expr {double($root_y) / $microns}]), [llength $::row_nodes] row nodes"

# Split the channel registers by their nearest row node
# The channels run between every pair of tiles, and one tree over all of them
# left a leaf wire of 110 um to a register across the array, whose clock slew
# was 162 ps once routed.
foreach group [dict keys [dict filter $groups key *channels]] {
  foreach iterm [dict get $groups $group] {
    lassign [pin_centre [list $iterm]] x y
    set nearest 0
    set index 0
    foreach node $::row_nodes {
      lassign $node node_x node_y
      set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
      if {$index == 0 || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    dict lappend groups ${group}_$nearest $iterm
  }
  dict unset groups $group
}

# Hang each register group on the nearest row node of the H-tree
# A group shares the tree down to the node with the tile row beside it, so
# the pair of a distribution register and the tile flip-flop that it feeds
# differs only below that node. The spoke from the node to the group's root
# is buffered like the trunk, so that it scales from corner to corner as the
# tile pins' branches do. The horizontal leg runs in the node's channel first
# for groups beside the array, and the vertical leg in the node's channel
# first for groups above or below it.
set tile_box [[lindex $tiles 0] getBBox]
set tile_half_height [expr {([$tile_box yMax] - [$tile_box yMin]) / 2}]
set clock_nets {}
foreach group [lsort [dict keys $groups]] {
  set iterms [dict get $groups $group]
  lassign [pin_centre $iterms] x y

  # Choose the node
  # A row's distribution registers hang on that row's node. Other groups take
  # the nearest row node, except a gated group of 256 registers or more, whose
  # gate and tree add about three stages. It takes the node that reaches its
  # root through the fewest buffers, and the deeper node on a tie.
  set gated_count 0
  foreach iterm $iterms {
    set gate_output [[$iterm getInst] findITerm GCLK]
    if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
      incr gated_count [expr {[llength [[$gate_output getNet] getITerms]] - 1}]
    }
  }
  set node {}
  set gated [expr {$gated_count >= 256}]
  foreach candidate [expr {$gated ? $::tree_nodes : $::row_nodes}] {
    lassign $candidate node_x node_y node_net node_depth
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$gated} {
      set cost [expr {$node_depth + [path_stages $node_x $node_y $x $y] - 0.01 * $node_depth}]
    } else {
      set cost $distance
    }
    set node_row [nearest_row [expr {$node_y + $tile_half_height}]]
    if {[regexp {^(west|w2)_(\d+)} $group -> kind row] && $row != $node_row} {
      continue
    }
    if {$node eq "" || $cost < $best_cost} {
      set node $candidate
      set best_cost $cost
      set best $distance
    }
  }
  lassign $node node_x node_y node_net
  set vertical_first [expr {$y < $array_ymin || $y > $array_ymax}]
  set input [buffered_path $node_net $node_x $node_y $x $y $vertical_first 1 clock_spoke_$group]
  set net [clock_buffer clock_root_$group $input $x $y]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets [$net getName]
  puts [format "Clock group %-12s %5d sinks, root at (%.1f, %.1f), spoke of %.0f um from [$node_net getName]" \
    $group [llength $iterms] [expr {double($x) / $microns}] [expr {double($y) / $microns}] \
    [expr {double($best) / $microns}]]
}
# Keep the tree builder's repair off the trunk and the H-tree
# The spokes stay free, because the tree builder clones a group's root whose
# registers lie far apart and hangs the clone on the root's input net, which
# it cannot do on a net kept from change (ODB-0373).
foreach net [concat $::tile_tree_nets $::trunk_nets] {
  if {![string match clock_spoke_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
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
