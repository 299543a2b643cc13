# Scan chain stitching

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Return the output pin of an instance
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Collect the scan flip-flops that a clock port reaches
# The walk passes through clock gates, buffers and inverters.
proc clock_sinks {port_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Order instances in a snake of bands along one axis
# With axis y the bands run across the strip and are taken from low to high y.
proc snake {insts axis} {
  set band_width [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$axis eq "y"} {
      set band [expr {$y / $band_width}]
      set across $x
    } else {
      set band [expr {$x / $band_width}]
      set across $y
    }
    if {$band % 2} {
      set across [expr {-$across}]
    }
    lappend keyed [list $band $across $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order instances by clock gate, then in a snake within each gate's set
# A hop between registers of different clock gates meets the skew between
# their trees, and became a hold repair when the snake took the gated and
# the free registers of a strip in turn. Each gate's registers, and the free
# registers, are taken in one pass along the strip, the passes running in
# turn from low to high and from high to low.
proc gate_snake {insts axis} {
  set sets [dict create]
  foreach inst $insts {
    set driver free
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
    dict lappend sets $driver $inst
  }
  set ordered {}
  set pass 0
  foreach driver [lsort [dict keys $sets]] {
    set part [snake [dict get $sets $driver] $axis]
    if {$pass % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
    incr pass
  }
  return $ordered
}

# Find the flip-flop that a synchronizer's first stage feeds
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
        lappend nets [[output_pin $inst] getNet]
      }
    }
  }
  error "no second stage after [$first getName]"
}

# Keep each synchronizer's first stage right before its second
# The first stage then feeds only the next stage of its own synchronizer, also through the chain.
proc pair_synchronizers {order firsts} {
  foreach first $firsts {
    set index [lsearch -exact $order [second_stage $first]]
    if {$index >= 0} {
      set order [linsert $order $index $first]
    }
  }
  return $order
}

# Start a chain at the corner too
# The order given ends at the south-west corner. The last flip-flops are split, so that half of them
# begin the chain: both scan ports then have short paths, and one flip-flop to flip-flop hop in the
# chain crosses the strip, with a whole cycle for it.
proc start_at_corner {order} {
  set count [expr {min(16, [llength $order] / 4)}]
  set cut [expr {[llength $order] - 2 * $count}]
  return [concat [lrange $order $cut [expr {$cut + $count - 1}]] [lrange $order 0 [expr {$cut - 1}]] \
    [lrange $order [expr {$cut + $count}] end]]
}

# Find the box of the tile grid
set grid_left 1e12
set grid_bottom 1e12
set grid_right 0
set grid_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile"} {
    set box [$inst getBBox]
    set grid_left [expr {min($grid_left, [$box xMin])}]
    set grid_bottom [expr {min($grid_bottom, [$box yMin])}]
    set grid_right [expr {max($grid_right, [$box xMax])}]
    set grid_top [expr {max($grid_top, [$box yMax])}]
  }
}

# Sort the clk flip-flops by strip
set west {}
set south {}
set east {}
set core_firsts {}
foreach inst [clock_sinks clk] {
  if {[string match *first_q* [$inst getName]]} {
    lappend core_firsts $inst
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $grid_left} {
    lappend west $inst
  } elseif {$x > $grid_right} {
    lappend east $inst
  } else {
    lappend south $inst
  }
}
puts "Scan flip-flops on clk: [llength $west] west, [llength $south] south, [llength $east] east"

# Lend two flip-flops near the corner to each tile chain
# Scan ports are timed in functional mode too, and all sit at the south-west corner, while the
# far tiles lie 620 um away. Each tile chain therefore starts and ends at a flip-flop of the top's
# own logic near the ports, so that the long hop to and from the tile is a whole cycle between
# registers. Synchronizer stages are left out.
set synchronizer_stages $core_firsts
foreach first $core_firsts {
  lappend synchronizer_stages [second_stage $first]
}
set keyed {}
foreach inst [concat $west $south $east] {
  if {$inst in $synchronizer_stages} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend keyed [list [expr {abs($x - $grid_left) + abs($y - $grid_bottom)}] $inst]
}
set tile_count 16
set lent {}
foreach item [lrange [lsort -integer -index 0 $keyed] 0 [expr {2 * $tile_count - 1}]] {
  lappend lent [lindex $item 1]
}
proc without {insts removed} {
  set kept {}
  foreach inst $insts {
    if {$inst ni $removed} {
      lappend kept $inst
    }
  }
  return $kept
}
set west [without $west $lent]
set south [without $south $lent]
set east [without $east $lent]
puts "Lent [llength $lent] flip-flops near the corner to the tile chains"

# Split the west strip into its outer and inner half
set west_x [lsort -integer [lmap inst $west {lindex [$inst getLocation] 0}]]
set middle [lindex $west_x [expr {[llength $west_x] / 2}]]
set west_outer {}
set west_inner {}
foreach inst $west {
  if {[lindex [$inst getLocation] 0] < $middle} {
    lappend west_outer $inst
  } else {
    lappend west_inner $inst
  }
}

# Order each chain from and to the south-west corner
# Scan ports are timed in functional mode too, and all sit at the corner. Chain 16 comes down the
# east strip and back along the south strip. Chains 17 and 18 run down the outer and the inner half
# of the west strip.
set core_chains [list \
  16 [pair_synchronizers [start_at_corner [concat [lreverse [gate_snake $east y]] [lreverse [gate_snake $south x]]]] $core_firsts] \
  17 [pair_synchronizers [start_at_corner [lreverse [gate_snake $west_outer y]]] $core_firsts] \
  18 [pair_synchronizers [start_at_corner [lreverse [gate_snake $west_inner y]]] $core_firsts]]
set apb_firsts {}
set apb_rest {}
foreach inst [clock_sinks pclk] {
  if {[string match *first_q* [$inst getName]]} {
    lappend apb_firsts $inst
  } else {
    lappend apb_rest $inst
  }
}
set apb_order [pair_synchronizers [start_at_corner [lreverse [snake $apb_rest x]]] $apb_firsts]

# Return the net that a scan input port drives
proc scan_input_net {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[output_pin $inst] getNet]
    }
  }
  return $net
}

# Drive a scan output port from a net
# The port is tied low until now, directly or through its port buffer.
proc drive_scan_output {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # Add the port buffer that the tie left out
    set tie_net $port_net
    set buffer_name scan_out_buffer_[regsub -all {\W+} $port_name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $buffer_name]
    set output_net [odb::dbNet_create $block ${buffer_name}_out]
    $port disconnect
    $port connect $output_net
    [$buffer findITerm Y] connect $output_net
    [$buffer findITerm A] connect $net
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$port_box xMin] [expr {max([$port_box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
  }

  # Remove the tie cell that is left without a load
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

# Return the net on a flip-flop's QN, making one if QN is unused
proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return [$pin getNet]
}

# Stitch one chain from its scan input port to its scan output port
proc stitch {chain insts} {
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  drive_scan_output "scan_out\[$chain\]" $previous
  puts "Chain $chain: [llength $insts] flip-flops"
}

# Stitch the chains
dict for {chain order} $core_chains {
  stitch $chain $order
}
stitch 19 $apb_order

# Put a lent flip-flop before and after each tile
# Chain t runs from scan_in[t] through the first lent flip-flop, the tile's own chain and the
# second lent flip-flop to scan_out[t].
# Remove the buffers between a scan input port's own buffer and a net
# Placement buffered the long nets to the tiles before the chains were stitched. The buffers
# would now lead from the corner to the tile and back, so they go, and the net that the port's
# buffer drives is returned.
proc strip_input_buffers {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set input_net [[$driver findITerm A] getNet]
    if {[llength [$input_net getBTerms]]} {
      return $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Remove the buffers between a tile's scan output and the output port's own buffer
proc strip_output_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return $net
    }
    set output_net [[output_pin $buffer] getNet]
    if {[llength [$output_net getBTerms]]} {
      return $net
    }
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

# Return the input port that drives a net, through buffers
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile" && [regexp {gen_tile\\?\[(\d+)\\?\]} [$inst getName] -> t]} {
    dict set tiles $t $inst
  }
}
if {[dict size $tiles] != $tile_count} {
  error "found [dict size $tiles] tiles, expected $tile_count"
}
for {set t 0} {$t < $tile_count} {incr t} {
  set tile [dict get $tiles $t]
  set head [lindex $lent [expr {2 * $t}]]
  set tail [lindex $lent [expr {2 * $t + 1}]]

  # Feed the tile from the head flip-flop
  set tile_input [$tile findITerm scan_in]
  if {[driving_port [$tile_input getNet]] ne "scan_in\[$t\]"} {
    error "tile $t scan_in is not driven by scan_in\[$t\]"
  }
  [$head findITerm SI] connect [strip_input_buffers [$tile_input getNet]]
  $tile_input disconnect
  $tile_input connect [scan_output_net $head]

  # Drive the scan output from the tail flip-flop
  set tile_output_net [strip_output_buffers [[$tile findITerm scan_out] getNet]]
  [$tail findITerm SI] connect $tile_output_net
  drive_scan_output "scan_out\[$t\]" [scan_output_net $tail]
  puts "Chain $t: [$head getName], tile $t, [$tail getName]"
}

# Check that every scan flip-flop has a chain input
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is in no scan chain"
  }
}
