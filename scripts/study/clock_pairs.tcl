# Write every launch and capture pair across the tile boundary, flat, one corner
#
# A study script. Run from the project's root as
#   FLAT_CORNER=slow PAIRS_OUT=pairs_slow.txt sta -no_init -exit scripts/study/clock_pairs.tcl
# with the inputs of scripts/flat_timing.tcl in the environment. Each line is
# "PIN tile arrival" or "PAIR tile capture capture_arrival launch launch_arrival
# tile_pin", arrivals in ps midway between early and late, as make clock-skew
# reads them. scripts/study/clock_pairs.py sums the file up.

set check_name clock_pairs
if {![info exists ::env(FLAT_MODE)]} {
  set ::env(FLAT_MODE) func
}
source [file join [file dirname [info script]] .. flat_load.tcl]
sta::worst_slack_cmd max

# Return a pin's arrival midway between early and late, or "" without one
proc midway {pin} {
  if {[catch {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  }]} {
    return ""
  }
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set out [open $::env(PAIRS_OUT) w]
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  set pin_arrival ""
  set net [get_nets -of_objects [get_pins $tile_name/clk]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set pin_arrival [midway $pin]
  }
  puts $out "PIN $tile_name $pin_arrival"
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_full_name $pin] in [list $tile_name/clk $tile_name/scan_en]} continue
    set launches [get_fanin -to $pin -startpoints_only -flat -only_cells]
    foreach capture [get_fanout -from $pin -endpoints_only -flat -only_cells] {
      set capture_pin [get_pins -quiet [get_full_name $capture]/CLK]
      if {[llength $capture_pin] == 0} continue
      set capture_time [midway $capture_pin]
      if {$capture_time eq ""} continue
      foreach launch $launches {
        set launch_name [get_full_name $launch]
        if {[string first / $launch_name] > 0} continue
        set launch_pin [get_pins -quiet $launch_name/CLK]
        if {[llength $launch_pin] == 0} continue
        set launch_time [midway $launch_pin]
        if {$launch_time eq ""} continue
        puts $out "PAIR $tile_name [get_full_name $capture] $capture_time $launch_name $launch_time [get_full_name $pin]"
      }
    }
  }
  flush $out
}
close $out
puts "clock_pairs: wrote $::env(PAIRS_OUT)"
