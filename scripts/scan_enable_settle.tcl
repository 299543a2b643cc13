# Settle time of scan_en, flat

set check_name scan_enable_settle
source [file join [file dirname [info script]] flat_load.tcl]

# Count scan_en's paths from its port edge
# A delay of 0 on the ideal edge, in place of the budgets, makes each arrival the path delay.
set port [get_ports scan_en]
set_input_delay 0 -clock clk $port
set endpoints [get_fanout -from $port -endpoints_only -flat]
report_item [expr {[llength $endpoints] > 0}] "[llength $endpoints] endpoints behind scan_en"

# Find the latest arrival at a scan multiplexer or clock-gate test enable
set latest 0.0
set latest_pin ""
set untimed {}
set kinds [dict create]
foreach pin $endpoints {
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    lappend untimed [get_full_name $pin]
    continue
  }
  dict incr kinds [get_property $pin lib_pin_name]
  set arrival [tcl::mathfunc::max {*}$arrivals]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
report_item [expr {[llength $untimed] == 0}] "[llength $untimed] endpoints without an arrival [lrange $untimed 0 4]"
puts "$check_name: endpoint pins by name: $kinds"
puts [format "%s: scan_en settles %.1f ps after its port at the %s corner, last at %s" \
  $check_name $latest $corner $latest_pin]
set budget [environment SETTLE_BUDGET_PS 5880]
report_item [expr {$latest_pin ne "" && $latest < $budget}] [format "settle time %.1f ps within %.0f ps" $latest $budget]
finish
