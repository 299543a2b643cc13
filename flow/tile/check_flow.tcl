# Tile flow check

set failures {}
file mkdir $::env(TILE_REPORT)
puts "Flow check of $::env(TILE_DB) with $::env(TILE_SDC)"

# Read the slow corner and the placed database
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
set block [ord::get_db_block]

# Count every object that a constraint names and the design lacks
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::failures "constraint matches nothing: $message"
  }
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(TILE_SDC)
rename ::sta::sta_warn ""
rename ::sta::sta_warn_unchecked ::sta::sta_warn

# Check for unconstrained endpoints, unclocked registers and loops
set setup_report $::env(TILE_REPORT)/check_setup.rpt
check_setup -verbose > $setup_report
set handle [open $setup_report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  lappend failures "check_setup reports findings in $setup_report"
}
puts "Constraints checked"

# Check every macro for a legal place
set macros 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}
if {[catch {check_placement -verbose -report_file_name $::env(TILE_REPORT)/check_placement.rpt} message]} {
  lappend failures "placement is not legal: $message"
}
puts "Placement checked, $macros macros"

# Check every supply pin for a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "$net_name has no block pin"
  } elseif {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "$net_name grid is not connected: $message"
  }
}
puts "Supplies checked, $unconnected supply pins off their nets"

# Report the verdict
set report [open $::env(TILE_REPORT)/check_flow.rpt w]
foreach failure $failures {
  puts $report $failure
  puts "FAIL: $failure"
}
close $report
if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL: [llength $failures] findings"
  exit 1
}
puts "FLOW CHECK PASS"
