# Settle time of scan_en, flat

set check_name scan_enable_settle
source [file join [file dirname [info script]] flat_load.tcl]

# List the endpoints behind scan_en and the first loads of its port
# The arrivals count from the port's budgets, so each is taken against the earliest arrival at
# the port's own loads, the inputs of the first buffers beside it.
set port [get_ports scan_en]
set endpoints [get_fanout -from $port -endpoints_only -flat]
report_item [expr {[llength $endpoints] > 0}] "[llength $endpoints] endpoints behind scan_en"
set first_loads [get_pins -quiet -of_objects [get_nets scan_en] -filter "direction == input"]
report_item [expr {[llength $first_loads] > 0}] "[llength $first_loads] loads on the port's net"
set start 1e12
foreach pin $first_loads {
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      set start [expr {min($start, $value)}]
    }
  }
}
report_item [expr {$start < 1e9}] [format "arrival at the port's loads %.1f ps" $start]

# Find the latest arrival at a scan multiplexer or clock-gate test enable
set latest 0.0
set latest_pin ""
set untimed {}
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
  set arrival [expr {[tcl::mathfunc::max {*}$arrivals] - $start}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
report_item [expr {[llength $untimed] == 0}] "[llength $untimed] endpoints without an arrival [lrange $untimed 0 4]"
puts [format "%s: scan_en settles %.1f ps after its port at the %s corner, last at %s" \
  $check_name $latest $corner $latest_pin]
set budget [environment SETTLE_BUDGET_PS 5880]
report_item [expr {$latest_pin ne "" && $latest < $budget}] [format "settle time %.1f ps within %.0f ps" $latest $budget]
finish
