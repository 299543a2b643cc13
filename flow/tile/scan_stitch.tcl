# Tile scan chain

set block [ord::get_db_block]
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 731 "Scan flop [$inst getName] has no clock"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
if {[llength $flops] == 0} {
  utl::error FLW 732 "No scan flops to stitch"
}

# Order the flops
# The chain runs up the west half and down the east half, one placement row
# at a time and in alternate directions, so that it begins and ends near the
# scan pins in the middle of the south edge.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west {}
set east {}
foreach flop $flops {
  if {[lindex $flop 0] < $middle} {
    lappend west $flop
  } else {
    lappend east $flop
  }
}

proc snake {flops increasing} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 1] $flop
  }
  set order [expr {$increasing ? "-increasing" : "-decreasing"}]
  set forward [expr {$increasing ? 1 : 0}]
  set ordered {}
  foreach y [lsort -integer $order [dict keys $rows]] {
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    foreach flop [lsort -integer $direction -index 0 [dict get $rows $y]] {
      lappend ordered [lindex $flop 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}
set chain [concat [snake $west 1] [snake $east 0]]

# Return the net on a pin, creating one if the pin is free
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Place a new buffer at a port, for the detailed placer to legalize
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Free scan_out from its tie cell
set scan_out [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
}

# Buffer scan_in into the first flop
set scan_in [[$block findBTerm scan_in] getNet]
set input_buffer [port_buffer scan_in_buffer scan_in]
[$input_buffer findITerm A] connect $scan_in
set previous [odb::dbNet_create $block scan_in_buffered]
[$input_buffer findITerm Y] connect $previous

# Stitch each flop's SI to the QN of the one before
# SDFH has only QN, so the data inverts at every stage of the chain.
set removed_ties 0
foreach flop $chain {
  set scan_data [$flop findITerm SI]
  set tie_net [$scan_data getNet]
  $scan_data disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr removed_ties
    }
  }
  $scan_data connect $previous
  set previous [pin_net [$flop findITerm QN] "scan_chain_[$flop getName]"]
}

# Buffer the last flop out to scan_out
set output_buffer [port_buffer scan_out_buffer scan_out]
[$output_buffer findITerm A] connect $previous
[$output_buffer findITerm Y] connect $scan_out

# Report the chain
set length 0
set last_x 0
set last_y 0
foreach flop $chain {
  lassign [$flop getLocation] x y
  if {$flop ne [lindex $chain 0]} {
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
  }
  set last_x $x
  set last_y $y
}
puts [format "Scan chain: %d flops from scan_in to scan_out, %.0f um between flops, %d tie cells removed" \
  [llength $chain] [expr {double($length) / $unit}] $removed_ties]
