# Settle time of scan_en, flat

set check_name scan_enable_settle
source [file join [file dirname [info script]] flat_load.tcl]

# List the endpoints behind scan_en
set port [get_ports scan_en]
set endpoints [get_fanout -from $port -endpoints_only -flat]
report_item [expr {[llength $endpoints] > 0}] "[llength $endpoints] endpoints behind scan_en"

# Find the latest arrival at a scan multiplexer or clock-gate test enable
# Each endpoint's latest path from the port is read point by point: the settle
# time is the arrival at the endpoint less the arrival at the port, which
# carries the port's input delay and clock latency.
set paths [find_timing_paths -from $port -path_delay max -group_path_count [expr {[llength $endpoints] + 1}] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
report_item [expr {[llength $paths] > 0}] "[llength $paths] timed paths from scan_en"
set latest -1.0
set latest_pin ""
set unread 0
set reached [dict create]
foreach path $paths {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  if {$start ne "scan_en" || ![string is double -strict $first] || ![string is double -strict $last]} {
    incr unread
    continue
  }
  set end_pin [get_full_name [get_property $path endpoint]]
  dict set reached $end_pin 1
  set settle [expr {$last - $first}]
  if {$settle > $latest} {
    set latest $settle
    set latest_pin $end_pin
  }
}
report_item [expr {$unread == 0}] "$unread paths whose arrivals at the port and the endpoint were not read"
set untimed [lmap pin $endpoints {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} continue
  set name
}]
report_item [expr {[llength $untimed] == 0}] "[llength $untimed] endpoints without a timed path from scan_en [lrange $untimed 0 4]"
if {$latest_pin ne ""} {
  report_checks -path_delay max -from $port -to [get_pins $latest_pin] -fields {slew cap fanout} -digits 1
}
puts [format "%s: scan_en settles %.1f ps after its port at the %s corner, last at %s" \
  $check_name $latest $corner $latest_pin]
set budget [environment SETTLE_BUDGET_PS 5880]
report_item [expr {$latest_pin ne "" && $latest < $budget}] [format "settle time %.1f ps within %.0f ps" $latest $budget]
finish
