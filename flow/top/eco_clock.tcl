# Clock balance at the tile boundary on the extracted wires

# The tree is balanced on the global routes, but the detailed router takes
# the H-tree's branches differently: on the routed top of runs/top_class_balance.rst
# the east half's tile pins came 23 ps before the west half's, where the global
# routes had them level. This step runs on the sign-off parasitics, before any
# repair, so that the repairs see the final clock.
source [file join [file dirname [info script]] clock_groups.tcl]
set stage_delay 23.5
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# Add delay buffers ahead of a pin
proc add_stages_ahead {iterm stages tag} {
  global buffer_master
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set index 0} {$index < $stages} {incr index} {
    set net [$iterm getNet]
    set name clock_delay_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_${tag}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set delayed [odb::dbNet_create $block clk_$name]
    $delayed setSigType CLOCK
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    $net setDoNotTouch $kept
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
  $inst setDoNotTouch $inst_kept
  return $stages
}

# Delay the early tile pins to the latest one
set pin_stages [balance_tile_pins eco 1 1]
puts "Clock balance: $pin_stages delay buffers at the tile pins"

# Read the tile pins again
set pin_arrival [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpa_tile"} {
    set iterm [$inst findITerm clk]
    dict set pin_arrival [$inst getName] [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
}
puts [format "Clock balance: tile pins %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $pin_arrival]] [tcl::mathfunc::max {*}[dict values $pin_arrival]]]

# List the tile registers' clock arrivals that a register launches into
# The walk passes repair buffers. Each entry is the tile pin's arrival plus the
# insertion of the pin's class.
set pin_classes {b_data shadow a_data operand a_first operand a_row operand a_valid control \
  rst_n control drain_load control drain_shift control drain_index control scan_in scan}
proc capture_arrivals {net depth} {
  global pin_classes pin_arrival
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dpa_tile"} {
      set pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
      if {[dict exists $pin_classes $pin]} {
        set insertion [dict get $::env(TILE_INPUT_INSERTION) [dict get $pin_classes $pin]]
        lappend arrivals [expr {[dict get $pin_arrival [$inst getName]] + $insertion}]
      }
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend arrivals {*}[capture_arrivals $output [expr {$depth + 1}]]
      }
    }
  }
  return $arrivals
}

# List the top's port registers of clk
# Sign-off holds every register on a port path within 5% of the period (50 ps)
# of their mean clock arrival. On the routed top of runs/top_class_balance.rst,
# the balance aimed row 0's a_valid register, which also feeds op_ready, at its
# tile registers and left it 53.3 ps after that mean. The ports are those of
# scripts/clock_skew.tcl.
set port_skew_limit 50.0
set port_skew_guard 12.0
set port_registers [dict create]
foreach cell [concat \
    [get_fanout -from [get_ports {op_valid op_data* res_ready}] -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports {op_ready res_valid res_data*}] -startpoints_only -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    dict set port_registers [$inst getName] [$inst findITerm CLK]
  }
}
# Sign-off counted 764 such registers on the routed top of runs/top_class_balance.rst.
if {[dict size $port_registers] < 500} {
  error "[dict size $port_registers] port registers found, about 764 expected"
}

# Return each port register's room before the limit less a guard, in ps
# The guard covers the new stages' wires, which are not extracted here.
proc port_room {} {
  global port_registers port_skew_limit port_skew_guard
  set arrivals [dict create]
  dict for {name iterm} $port_registers {
    dict set arrivals $name [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ 0.0 {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set room [dict create]
  dict for {name arrival} $arrivals {
    dict set room $name [expr {$mean + $port_skew_limit - $port_skew_guard - $arrival}]
  }
  return $room
}

# Report the port registers' spread about their mean
proc report_port_registers {stage} {
  global port_registers port_skew_limit port_skew_guard
  set offsets [lmap value [dict values [port_room]] {expr {$port_skew_limit - $port_skew_guard - $value}}]
  puts [format "Clock balance %s: %d port registers, %.1f to %.1f ps from their mean" $stage \
    [dict size $port_registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
report_port_registers before

# Return the whole stages that a register may gain
# A port register may not pass its room; any other register is free.
proc stage_room {name room} {
  global stage_delay
  if {![dict exists $room $name]} {
    return 1000
  }
  return [expr {max(0, int(floor([dict get $room $name] / $stage_delay)))}]
}

# Find each launching register's shortfall against its aim
# A register aims DISTRIBUTION_LAG after the middle of the tile registers that
# it feeds, and its leaf net is found for it.
proc measure_launches {} {
  global pin_arrival stage_delay
  set block [ord::get_db_block]
  set pin_arrival [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpa_tile"} {
      set iterm [$inst findITerm clk]
      dict set pin_arrival [$inst getName] [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    if {$clock eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set captures [capture_arrivals [$output getNet] 0]
    if {[llength $captures] == 0} {
      continue
    }
    set aim [expr {([tcl::mathfunc::min {*}$captures] + [tcl::mathfunc::max {*}$captures]) / 2.0 \
      + $::env(DISTRIBUTION_LAG)}]
    set shortfall [expr {$aim - [get_property [get_pins [$clock getName]] arrival_max_rise]}]
    dict lappend leaves [[$clock getNet] getName] [list $clock $shortfall]
  }
  return $leaves
}

proc shortfall_range {leaves} {
  set values {}
  dict for {name entries} $leaves {
    lappend values {*}[lmap entry $entries {lindex $entry 1}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

set leaves [measure_launches]
lassign [shortfall_range $leaves] earliest latest count
puts [format "Clock balance: %d launching registers on %d leaf nets, %.1f to %.1f ps before their aims" \
  $count [dict size $leaves] $earliest $latest]

# Delay everything but the distribution registers when some of them are late
# A register that lies after its aim cannot be mended by delay, so the tile
# pins and every other group's root gain the stages that it lacks.
if {$earliest < -$stage_delay / 2} {
  set shift [expr {int(ceil((-$earliest - $stage_delay / 2) / $stage_delay))}]
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "dpa_tile"} {
      incr shifted [add_pin_stages [$inst findITerm clk] $shift shift]
    } elseif {[regexp {^(clone_[0-9]+_)?clock_root_(.+)$} $name -> clone group] && $group ne "tiles" \
        && ![string match w2_* $group]} {
      incr shifted [add_stages_ahead [$inst findITerm A] $shift shift]
    }
  }
  puts "Clock balance: $shift stages ahead of every tile pin and every other group, $shifted delay buffers"
  set leaves [measure_launches]
  lassign [shortfall_range $leaves] earliest latest count
  puts [format "Clock balance: launching registers %.1f to %.1f ps before their aims" $earliest $latest]
}

# Delay each leaf net's registers by their mean shortfall
# A leaf whose register sinks are all launching registers gains the stages
# ahead of its driver. Otherwise each such register gains its own stages.

set leaf_stages 0
set register_stages 0
set bounded 0
set room [port_room]
dict for {net_name entries} $leaves {
  set net [$block findNet $net_name]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set shortfalls [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$shortfalls] / [llength $shortfalls]}]
  set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  set stages [expr {round($mean / $stage_delay)}]
  set allowed [tcl::mathfunc::min {*}[lmap entry $entries {stage_room [[[lindex $entry 0] getInst] getName] $room}]]
  if {$sinks == [llength $entries] && [string match BUF* $driver_master] && $stages <= $allowed} {
    if {$stages > 0} {
      incr leaf_stages [add_stages_ahead [[$driver getInst] findITerm A] $stages eco]
    }
  } else {
    puts "Clock balance: leaf $net_name has $sinks sinks, [llength $entries] launching, driven by $driver_master, $allowed stages allowed"
    foreach entry $entries {
      lassign $entry clock shortfall
      set stages [expr {round($shortfall / $stage_delay)}]
      set allowed [stage_room [[$clock getInst] getName] $room]
      if {$stages > $allowed} {
        puts "Clock balance: [[$clock getInst] getName] takes $allowed of $stages stages, as a port register"
        set stages $allowed
        incr bounded
      }
      if {$stages > 0} {
        incr register_stages [add_stages_ahead $clock $stages eco]
      }
    }
  }
}
puts "Clock balance: $leaf_stages delay buffers ahead of leaf buffers, $register_stages ahead of single registers, $bounded port registers bounded"

# Delay each register still a stage and a guard early by its own stages
# A trim at half a stage overshot: a buffer that drives one register adds
# more than a stage, and the latest register moved from 9 to 19 ps after its aim.
# The estimate after the leaf stages also runs early: on the routed top of
# runs/top_class_balance.rst, the 68 registers trimmed at a whole stage
# launched 20 ps after the other registers of their rows (tile input offsets
# down to -35.8 ps at SS), and 10 ps later against this estimate than registers
# without a trim, so a trim moves a register by about 33 ps. With a guard of
# 20 ps, no register of the top laid out from the NONFINITE RTL took a trim:
# the latest stayed 32.0 ps before its aim, and the project's skew check read
# a tile flop 33.7 ps after the W2 register that feeds it, on gen_tile[2] at
# SS, against its 30 ps bound. A trim at a whole stage of shortfall leaves an
# untrimmed register at most 23.5 ps before its aim and a trimmed one about
# 10 ps after it, both inside the bound with the tile's own spread of 9 ps.
set trim_guard 0.0
set trimmed 0
set room [port_room]
dict for {net_name entries} [measure_launches] {
  foreach entry $entries {
    lassign $entry clock shortfall
    set stages [expr {min(int(floor(($shortfall - $trim_guard) / $stage_delay)), [stage_room [[$clock getInst] getName] $room])}]
    if {$stages > 0} {
      incr trimmed [add_stages_ahead $clock $stages trim]
    }
  }
}
puts "Clock balance: $trimmed delay buffers ahead of single registers a stage early"

# Report the launching registers against their aims
lassign [shortfall_range [measure_launches]] earliest latest count
puts [format "Clock balance: launching registers %.1f to %.1f ps before their aims, new wires not extracted" \
  $earliest $latest]
report_port_registers after
