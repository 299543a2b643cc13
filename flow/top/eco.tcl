# Top timing ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

# Load the three corners and the routed top
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_DB)
set block [ord::get_db_block]
set corners {slow typical fast}

# Read the sign-off parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_ECO_[string toupper $corner]_SPEF)
}

# Read the functional constraints with the tree built
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# after the parasitics, as sign-off reads them. Scan shift is timed only for the pads on the
# scan inputs (below): with scan_en held high, OpenSTA passes no clock edge through the kit's
# clock gates, so the gated registers would go untimed. Its other hold misses lie on the same
# paths and port delays as the functional mode's, which serves both.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]

# Print setup and hold slack at each corner
proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Count the signal nets with two or more pins that have no wires
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Describe each clock net by its pins and its wire
proc clock_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set shape [expr {$wire eq "NULL" ? "none" : "[$wire getId] [$wire length]"}]
    dict set found [$net getName] [list [lsort $pins] $shape]
  }
  return $found
}

puts "Timing of the routed top"
report_slack routed
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
if {[unrouted_nets $block] > 0} {
  error "the routed top has [unrouted_nets $block] signal nets without wires"
}

# Record the clock network
set clocks_before [clock_nets $block]
puts "Clock nets: [dict size $clocks_before]"

# Open the rows and start the incremental global route
remove_fillers
global_route -start_incremental

# Record each cell's master and site
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Balance the clock at the tile boundary
# The constraints are read again afterwards, since their port budgets count
# from reference registers chosen at the registers' mean clock arrival, which
# the balance moves.
source [file join [file dirname [info script]] eco_clock.tcl]
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]

# Upsize the clock drivers whose sinks break the clock slew limit at the typical corner
# On the routed top of commit 7a2972a's flow, the BUFx12 that drives a leaf net spanning
# 61 um of two channels gave 61.6 ps at TT against 60 ps. Each such driver takes the next
# larger buffer of its Vt until its sinks read under the limit less a margin for the new
# route, or the largest has been tried.
set clock_slew_limit 60.0
set clock_slew_target 57.0
set typical_scene [sta::find_scene typical]
# Only the clock pins of registers and clock gates are read, as sign-off reads them: the
# inputs of tree buffers, of the tree's dummy loads and of the tiles are left out.
proc clock_net_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 4])}]
      }
    }
  }
  return $worst
}
# Split a leaf net that the largest buffer cannot drive within the limit
# On the routed top of runs/top_class_balance.rst, the leaf of the west group of
# row 1 read 62.8 ps at TT with a BUFx24 here and 61.4 ps in sign-off: one
# register lies 61 um from the driver, the other sinks within 25 um. The sinks
# are sorted by their distance from the driver and cut at the widest gap
# between neighbours; the far ones move to a copy of the driver at their
# centre, fed from the driver's input. A cut at the median of the sinks, tried
# first, moved the three registers at 22 to 24 um and left that one at
# 62.9 ps in sign-off (run Y of runs/top_eco_inputs.rst). Returns the new net.
proc split_clock_net {net driver} {
  set block [ord::get_db_block]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  if {[llength $sinks] < 2} {
    return NULL
  }
  set sinks [lsort -integer -index 3 $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index 3] - [lindex $sinks [expr {$index - 1}] 3]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set far [lrange $sinks $cut end]
  set name clock_split_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set split [odb::dbNet_create $block clk_$name]
  $split setSigType CLOCK
  set input [[$driver findITerm A] getNet]
  foreach object [list $input $net] {
    dict set kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $split
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $split
  }
  dict for {object held} $kept {
    $object setDoNotTouch $held
  }
  set x [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $far {lindex $sink 1}]] / [llength $far])}]
  set y [expr {round([tcl::mathop::+ 0.0 {*}[lmap sink $far {lindex $sink 2}]] / [llength $far])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $split
}
set clock_sizes {BUFx12 BUFx12f BUFx16f BUFx24}
set clock_resized 0
set clock_split 0
foreach name [dict keys $clocks_before] {
  set net [$block findNet $name]
  set slew [clock_net_slew $net $typical_scene]
  if {$slew <= $clock_slew_target} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [expr {$driver eq {} ? {} : [[$driver getMaster] getName]}]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    puts "Clock net $name: [format %.1f $slew] ps at TT, driven by $master, left as it is"
    continue
  }
  set first [lsearch $clock_sizes $size]
  set after $slew
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  foreach larger [lrange $clock_sizes [expr {$first + 1}] end] {
    replace_cell [get_cells [$driver getName]] ${larger}_ASAP7_75t_$vt
    set after [clock_net_slew $net $typical_scene]
    if {$after <= $clock_slew_target} break
  }
  $driver setDoNotTouch $held
  puts [format "Clock net %s: %.1f ps at TT with %s, %.1f ps with %s" $name $slew $master $after \
    [[$driver getMaster] getName]]
  incr clock_resized
  if {$after > $clock_slew_target} {
    set split [split_clock_net $net $driver]
    if {$split ne "NULL"} {
      set after [expr {max([clock_net_slew $net $typical_scene], [clock_net_slew $split $typical_scene])}]
      puts [format "Clock net %s: split, %d pins on %s, %.1f ps at TT, the old net's wire still counted" \
        $name [llength [$split getITerms]] [$split getName] $after]
      incr clock_split
    }
  }
  if {$after > $clock_slew_limit} {
    puts "Clock net $name stays over the $clock_slew_limit ps limit"
  }
}
puts "Clock drivers upsized: $clock_resized, nets split: $clock_split"
report_slack clock
set clocks_before [clock_nets $block]

# Keep repair off the clock network
# The nets and their drivers are held. Sinks are kept by barring every register and clock
# gate as a replacement, since a held sink stops hold repair on its data pin (RSZ-3009).
set released {}
foreach name [dict keys $clocks_before] {
  set net [$block findNet $name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach object [concat $net $drivers] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend released $object
    }
  }
}
set_dont_use [get_lib_cells {DFF* SDF* DHL* DLL* ICG*}]

# Repair slew and capacitance on the extracted wires
# The routed top of commit 7a2972a's flow left three driver pins up to 3 ps over the 320 ps
# slew limit at SS, on W2 outputs into the tiles. Repair runs ahead of the hold guard below,
# which in the first routed ECO kept it off two of them.
set start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10 -verbose
puts "Design repair took [expr {[clock seconds] - $start}] s"

# Upsize the drivers that design repair left near the slew limit
# In the second routed ECO, design repair found 26 slew violations and mended 25 nets; the
# INVx3 that drives a W2 output to two tiles 190 um apart stayed at 323 ps against 320 ps at
# SS. Each driver whose output reads over the limit less 3% takes the next larger inverter
# or buffer of its Vt, until it reads under that or the largest has been tried.
set slew_limit 320.0
set slew_target [expr {0.97 * $slew_limit}]
set drive_sizes {
  INV {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
set upsized 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^((INV|BUF)x[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size family vt]} continue
  set pin [get_pins -quiet "[$inst getName]/Y"]
  if {[llength $pin] != 1} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_target} continue
  set sizes [dict get $drive_sizes $family]
  set first [lsearch $sizes $size]
  if {$first < 0} continue
  set after $slew
  foreach larger [lrange $sizes [expr {$first + 1}] end] {
    replace_cell [get_cells [$inst getName]] ${larger}_ASAP7_75t_$vt
    set after [get_property $pin slew_max]
    if {$after <= $slew_target} break
  }
  puts [format "Driver %s: %.1f ps with %s, %.1f ps with %s" [$inst getName] $slew $master $after \
    [[$inst getMaster] getName]]
  incr upsized
}
puts "Drivers upsized for slew: $upsized"

# Buffer the long nets of delay cells near the slew limit
# The routed top of this flow's first run with scan_en timed in shift mode left an HB4xp67,
# the largest delay cell, 5 ps over the 320 ps limit at SS after the ECO's routing, on the
# wire to a scan input 10 ps over. A delay cell has no larger size, so each one whose output
# reads over 90% of the limit drives its loads through a BUFx2 beside it, unless a load
# has less setup slack than the buffer costs.
set delay_slew_target [expr {0.9 * $slew_limit}]
set slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
  set pin [get_pins -quiet "[$inst getName]/Y"]
  if {[llength $pin] != 1} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $delay_slew_target} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  set setup 1e9
  foreach load $loads {
    foreach path [find_timing_paths -path_delay max -to $load] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
  }
  if {[llength $loads] == 0 || $setup < 30.0} {
    puts [format "Delay cell %s: %.1f ps, left as it is (setup slack %.1f ps)" [$inst getName] $slew $setup]
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  puts [format "Delay cell %s: %.1f ps, its loads now behind a BUFx2" [$inst getName] $slew]
  incr slew_buffers
}
puts "Delay cells buffered for slew: $slew_buffers"
report_slack design

# Hold the delay cells, and the cells of every path near a hold miss, while setup is repaired
# A faster cell there trades a setup miss for a hold miss. The operand inputs into W0 miss
# setup at the slow corner and hold at the fast one on the same cells.
set guarded {}
foreach inst [$block getInsts] {
  if {[string match $::env(HOLD_DELAY_CELLS) [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    dict set guarded [$inst getName] $inst
  }
}
foreach corner $corners {
  set ends [find_timing_paths -path_delay min -corner $corner -slack_max $::env(HOLD_SLACK_MARGIN) \
    -group_path_count 20000 -endpoint_path_count 1]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![$inst isDoNotTouch]} {
        dict set guarded [$inst getName] $inst
      }
    }
  }
}
puts "Cells held during setup repair: [dict size $guarded]"
dict for {name inst} $guarded {
  $inst setDoNotTouch 1
}

# Speed up the slow corner's failing paths by Vt swap and sizing
# The margin covers the detailed route that follows, which routes every net again from its
# guide. No buffers are added for setup. The core reset path that crosses the die in one cycle is
# left to its RTL fix, so this step stops at what swaps and sizes give.
set start [clock seconds]
repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap,sizeup -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp -max_passes 100 -verbose
puts "Setup repair took [expr {[clock seconds] - $start}] s"
dict for {name inst} $guarded {
  $inst setDoNotTouch 0
}

# Insert delay cells for hold at the typical and fast corners
# The setup margin stops a hold buffer wherever it would leave less than 12 ps of setup at
# the slow corner. Its new nets have no parasitics until they are routed: in the first routed
# ECO, an op_data input that this repair left at +0.1 ps on those estimates read -3.3 ps in
# sign-off and -9.6 ps in the flat timing.
set eco_setup_margin 12.0

# Keep hold repair off the nets from the inputs
# On the routed top of runs/top_class_balance.rst, hold repair put a HB4xp67 on
# op_valid's existing branch of 8.9 fF: it read +10.3 ps of setup at SS here,
# with no wire on its new net, and -140.0 ps in sign-off once routed (231 ps
# through the cell). The nets from the inputs to the first registers are held
# while hold repair runs, and the pads below mend those inputs at the register,
# where the new net is short. Each held net's pins are compared afterwards.
set input_nets [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -flat] {
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch] && ![$net isSpecial]} {
    dict set input_nets [$net getName] $net
  }
}
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name $port]]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    dict set input_nets [$net getName] $net
  }
}
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set input_pins [dict create]
dict for {name net} $input_nets {
  dict set input_pins $name [net_pins $net]
  $net setDoNotTouch 1
}
puts "Nets from the inputs held during hold repair: [dict size $input_nets]"
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $eco_setup_margin -verbose
puts "Hold repair took [expr {[clock seconds] - $start}] s"
dict for {name net} $input_nets {
  $net setDoNotTouch 0
  if {[net_pins $net] ne [dict get $input_pins $name]} {
    error "hold repair changed the pins of net $name, which was held"
  }
}
report_slack repaired

# Pad the input paths that hold repair left
# On the routed top of commit 7a2972a's flow, repair_timing -hold stopped after one buffer
# in 300 passes (RSZ-0064) on the op_data inputs into W0, which miss hold by up to 26 ps at
# FF and have 46 to 105 ps of setup to spare at SS. Each register input that misses hold, or
# comes within the margin of it, on a path from a port gets a chain of pads ahead of it. A
# pad goes in as the SLVT delay cell and grows to LVT, then RVT, while hold is short and
# setup at the slow corner stays above its margin; each step is timed, and a step that
# breaks the setup margin is taken back. A new pad goes in only while setup can afford an
# RVT one. One HB1xp67 (RVT) on a W0 input added 12 ps at FF and 31 ps at SS in a trial on
# that database, against 37 and 105 ps for the HB4xp67 that repair chose, so the smaller
# cell trades less setup for the same hold.
set pad_cell $::env(TOP_ECO_PAD_CELL)
set pad_slow $::env(TOP_ECO_PAD_SLOW_PS)
set pad_flavours {SL L R}
# On the top of runs/top_eco_inputs.rst (run Y), the inputs padded to 5.0 ps
# of hold at FF here read down to -0.28 ps in sign-off once routed.
set hold_margin 10.0
set setup_margin $eco_setup_margin
proc pin_slacks {pin} {
  set hold 1e9
  set setup 1e9
  foreach corner $::corners {
    set hold [expr {min($hold, [get_property [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0] slack])}]
    set setup [expr {min($setup, [get_property [lindex [find_timing_paths -path_delay max -corner $corner -to $pin] 0] slack])}]
  }
  return [list $hold $setup]
}
# Pad the inputs in the functional mode, then the scan inputs in shift mode
# The scan inputs reach the first register of each chain only with scan_en high.
# On the top of runs/top_eco_inputs.rst (run Y), the balance had moved the
# capturing register of scan_in[4] two stages later and no step here timed
# that path: flat timing read -3.7 ps of hold at FF in shift mode. The shift
# constraints are read for the second pass (their exceptions are those of the
# functional mode) and the functional ones again after it. The shift pass pads
# only paths from scan_in and scan_en, since a pad there leaves the functional
# paths alone, while its setup is judged on the shift clock. The functional
# mode holds scan_en at 0, and the flow cuts its paths, so its hold is judged
# here alone. Scan input endpoints that no clock reaches are listed in the log.
set pads 0
set short 0
set pad_masters {}
foreach pad_mode {func shift} {
  if {$pad_mode eq "shift"} {
    # Drop the functional mode's hold of scan_en and its clock-wide crossing bounds, which
    # read_sdc would otherwise keep beside the shift constraints.
    set ::env(SIGNOFF_MODE) shift
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
    unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
    read_sdc $::env(TOP_ECO_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set unclocked {}
    foreach port [get_ports {scan_in[*]}] {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[llength [find_timing_paths -path_delay min -to $pin]] == 0} {
          lappend unclocked [get_full_name $pin]
        }
      }
    }
    puts "Scan input endpoints without a clock in shift mode, left unpadded: [llength $unclocked] $unclocked"
  }
  set endpoints [dict create]
  foreach corner {fast typical slow} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
      -group_path_count 20000 -endpoint_path_count 1]
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      if {[string match */* $from] || ($pad_mode eq "shift" && ![string match scan_in* $from] && $from ne "scan_en")} continue
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
    }
  }
  foreach pin_name [dict keys $endpoints] {
    set pin [get_pins $pin_name]
    lassign [pin_slacks $pin] hold setup
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    while {$hold < $hold_margin} {
      if {$setup - $pad_slow < $setup_margin} {
        incr short
        break
      }
      insert_buffer -buffer_cell ${pad_cell}_ASAP7_75t_[lindex $pad_flavours 0] -load_pins $pin \
        -location $location -buffer_name eco_hold_pad_$pads -net_name eco_hold_pad_net_$pads
      incr pads
      # The new pad is the driver of the register input's net; insert_buffer may add a
      # number to the name that it was given.
      set name {}
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set name [[$iterm getInst] getName]
        }
      }
      if {![string match eco_hold_pad_* $name]} {
        error "no new pad drives $pin_name"
      }
      lassign [pin_slacks $pin] hold setup
      set flavour [lindex $pad_flavours 0]
      foreach larger [lrange $pad_flavours 1 end] {
        if {$hold >= $hold_margin} break
        replace_cell [get_cells $name] ${pad_cell}_ASAP7_75t_$larger
        lassign [pin_slacks $pin] larger_hold larger_setup
        if {$larger_setup < $setup_margin} {
          replace_cell [get_cells $name] ${pad_cell}_ASAP7_75t_$flavour
          lassign [pin_slacks $pin] hold setup
          break
        }
        set flavour $larger
        set hold $larger_hold
        set setup $larger_setup
      }
      dict incr pad_masters ${pad_cell}_ASAP7_75t_$flavour
      if {$flavour ne [lindex $pad_flavours end] && $hold < $hold_margin} {
        incr short
        break
      }
    }
  }
  puts "Hold pads after the $pad_mode mode: $pads ([join [lmap {master count} $pad_masters {string cat $count " " $master}] {, }]), [dict size $endpoints] inputs in this mode, $short of them held short by setup"
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
report_slack padded
report_checks -path_delay min -corner fast -format end -group_path_count 10

foreach object $released {
  $object setDoNotTouch 0
}

# Sort the changes
set added {}
set swapped {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    lappend added $inst
    continue
  }
  set before [lindex [dict get $cells $name] 0]
  if {$before eq $master} continue
  set pattern {_ASAP7_75t_(L|R|SL)$}
  if {[regsub $pattern $before {}] eq [regsub $pattern $master {}]} {
    lappend swapped $inst
    puts "Vt swap: $name $before -> $master"
  } else {
    lappend resized $inst
    puts "Resize: $name $before -> $master"
  }
}
set removed [expr {[dict size $cells] + [llength $added] - [llength [$block getInsts]]}]
if {$removed != 0} {
  error "the ECO removed $removed cells"
}
set added_masters {}
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
puts "Buffers inserted: [llength $added] ([join [lmap {master count} $added_masters {string cat $count " " $master}] {, }])"
puts "Cells swapped to another Vt: [llength $swapped]"
puts "Cells resized: [llength $resized]"

# Stop on any change to the clock network
dict for {name description} [clock_nets $block] {
  if {![dict exists $clocks_before $name] || [lindex [dict get $clocks_before $name] 0] ne [lindex $description 0]} {
    error "the repair changed clock net $name"
  }
}

# Legalize the new and resized cells, with every other cell locked
# Each new cell keeps a site free on either side. Without it, a pad legalized
# against a register of the result FIFO left that register's SE pin without an
# access point, and detailed routing stopped with DRT-1231.
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
set locked {}
set free [concat $added $resized]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $free} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Save the legalized database
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb

# Route the changed nets globally
set moved 0
foreach inst $free {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "New or moved cells: $moved"
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Take the wires off every net and route them all again from their guides
# An incremental detailed route of the kept wires stopped with DRT-1231 on the SE pin of a
# result FIFO register, on a net that the ECO did not change, in each of three full runs.
# Routing every net again from the global route's guides, as the flow's own detailed route
# does, sets up the pin access of every pin afresh.
set clock_length_before 0
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $clocks_before [$net getName]]} {
    incr clock_length_before [$wire length]
  }
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "Nets to route again: $destroyed"

# Route in detail, as the flow's own step does
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
lappend route_args -output_drc $drc_report -verbose 1
set start [clock seconds]
detailed_route {*}$route_args
puts "Detailed route took [expr {[clock seconds] - $start}] s"

# Stop on an unrouted net or a routing violation
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Routing violations after the ECO: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations ($drc_report)"
}
if {[unrouted_nets $block] > 0} {
  error "[unrouted_nets $block] signal nets have no wires after routing"
}

# Check the antenna rules on the new wires
# The kit has no diode cell, so a violation is reported here and left to sign-off.
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# Compare the clock wire length with the routed top's
set clock_length_after 0
dict for {name description} [clock_nets $block] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    incr clock_length_after [$wire length]
  }
}
puts [format "Clock wire length: %.1f um before the ECO, %.1f um after" \
  [expr {$clock_length_before / double([$block getDbUnitsPerMicron])}] \
  [expr {$clock_length_after / double([$block getDbUnitsPerMicron])}]]

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the extracted result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco.spef
}
report_slack extracted
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
puts "eco edits: [llength $added] buffers inserted, [llength $swapped] cells swapped, [llength $resized] cells resized, $violations routing violations"
