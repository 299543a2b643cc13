# Clock arrival at the port registers and across the tile boundary
#
# Run as: sta -no_init -exit scripts/clock_skew.tcl, from the project's root, with
# the inputs of scripts/flat_timing.tcl in the environment (FLAT_MODE defaults to func).

set offset_limit 30.0
set check_name clock_skew
if {![info exists ::env(FLAT_MODE)]} {
  set ::env(FLAT_MODE) func
}
source [file join [file dirname [info script]] flat_load.tcl]

# Return a register's clock arrival in ps, midway between early and late
# Pin arrivals are read only after a timing update, since OpenSTA crashes on them before one.
sta::worst_slack_cmd max
set arrivals [dict create]
proc arrival {cell} {
  global arrivals
  set name [get_full_name $cell]
  if {![dict exists $arrivals $name]} {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0} {
      dict set arrivals $name ""
    } else {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  return [dict get $arrivals $name]
}

# Return min, mean and max of a list
proc spread {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Report insertion and skew of a register set
proc report_spread {label cells} {
  set values {}
  foreach cell $cells {
    set value [arrival $cell]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    report_item 0 "$label: no clocked registers"
    return
  }
  lassign [spread $values] low mean high
  puts [format "clock_skew: note  %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $label [llength $values] $low $high $mean [expr {$high - $low}]]
}

# Report the top's port registers
# These figures are for comparison only, since sign-off judges the skew at the top's port registers.
set scan_ports [get_ports {scan_en scan_in*}]
foreach {label inputs outputs} {
  "clk port registers" {op_valid op_data* res_ready} {op_ready res_valid res_data*}
  "pclk port registers" {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
} {
  set fed [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells]
  set feeding [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]
  report_spread $label [concat $fed $feeding]
}

# Return the clock arrival at a tile's clk pin
# A hierarchical pin has no arrival of its own, so the pin is read at the
# output of the top's leaf buffer that drives it.
proc tile_pin_arrival {tile} {
  set net [get_nets -of_objects [get_pins [get_full_name $tile]/clk]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Pair each tile input with the registers that launch and capture it
puts "clock_skew: tracing the inputs of [llength $tiles] tiles"
set worst_offset 0.0
set class_insertions [dict create]
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  set pin_arrival [tile_pin_arrival $tile]
  set top_offsets {}
  set neighbour_offsets {}
  set captures {}
  set gates {}
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_full_name $pin] in [list $tile_name/clk $tile_name/scan_en]} {
      continue
    }
    set capture_cells [get_fanout -from $pin -endpoints_only -flat -only_cells]
    set launch_cells [get_fanin -to $pin -startpoints_only -flat -only_cells]
    foreach capture $capture_cells {
      # Leave out the tile's clock gates, which sit high in its tree
      if {[llength [get_pins -quiet [get_full_name $capture]/GCLK]] > 0} {
        lappend gates [get_full_name $capture]
        continue
      }
      set capture_time [arrival $capture]
      if {$capture_time eq ""} {
        continue
      }
      lappend captures $capture
      if {$pin_arrival ne ""} {
        set pin_name [regsub {\[.*} [lindex [split [get_full_name $pin] /] end] {}]
        dict lappend class_insertions $pin_name [expr {$capture_time - $pin_arrival}]
      }
      foreach launch $launch_cells {
        set launch_time [arrival $launch]
        if {$launch_time eq ""} {
          continue
        }
        if {[string first / [get_full_name $launch]] > 0} {
          lappend neighbour_offsets [expr {$capture_time - $launch_time}]
        } else {
          lappend top_offsets [expr {$capture_time - $launch_time}]
        }
      }
    }
  }

  # Judge the offsets from the distribution registers
  if {[llength $top_offsets] == 0} {
    report_item 0 "$tile_name: no register pair found across its pins"
    continue
  }
  lassign [spread $top_offsets] low mean high
  set tile_worst [expr {max(abs($low), abs($high))}]
  set worst_offset [expr {max($worst_offset, $tile_worst)}]
  report_item [expr {$tile_worst <= $offset_limit}] [format \
    "%s: tile flops minus the top registers that feed them %.1f to %.1f ps, mean %.1f, %d pairs, limit %.0f ps" \
    $tile_name $low $high $mean [llength $top_offsets] $offset_limit]
  report_spread "$tile_name input registers" [lsort -unique $captures]
  if {[llength $gates] > 0} {
    puts "clock_skew: note  $tile_name: [llength [lsort -unique $gates]] clock gates fed from its pins are left out"
  }
  if {[llength $neighbour_offsets] > 0} {
    lassign [spread $neighbour_offsets] low mean high
    puts [format "clock_skew: note  %s: drain_in offset from the west tile %.1f to %.1f ps, %d pairs" \
      $tile_name $low $high [llength $neighbour_offsets]]
  }
}
puts [format "clock_skew: worst offset across the tile boundary %.1f ps at the %s corner" $worst_offset $corner]

# Report the tile registers behind each input, from the tile's clk pin
# These are the figures of TILE_INPUT_INSERTION in flow/top/config.mk.
dict for {pin_name values} $class_insertions {
  lassign [spread $values] low mean high
  puts [format "clock_skew: note  tile registers behind %s: %.1f to %.1f ps after the clk pin, mean %.1f, %d pairs" \
    $pin_name $low $high $mean [llength $values]]
}

# Report the output side
# The drain registers of the east tiles launch into the top's drain
# registers. The 30 ps bound covers the inputs only, so these are figures.
set output_offsets {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    set launch_cells [get_fanin -to $pin -startpoints_only -flat -only_cells]
    foreach capture [get_fanout -from $pin -endpoints_only -flat -only_cells] {
      if {[string first / [get_full_name $capture]] > 0} {
        continue
      }
      set capture_time [arrival $capture]
      if {$capture_time eq ""} {
        continue
      }
      foreach launch $launch_cells {
        set launch_time [arrival $launch]
        if {$launch_time ne ""} {
          lappend output_offsets [expr {$capture_time - $launch_time}]
        }
      }
    }
  }
}
if {[llength $output_offsets] == 0} {
  report_item 0 "no register pair found across the tiles' outputs"
} else {
  lassign [spread $output_offsets] low mean high
  puts [format "clock_skew: note  top registers minus the tile flops that feed them %.1f to %.1f ps, mean %.1f, %d pairs" \
    $low $high $mean [llength $output_offsets]]
}
finish
