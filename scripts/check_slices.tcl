# Slice registers against their planned sites
#
# Run as: CHECK_ODB=FILE CHECK_PLAN=slice_plan.csv openroad -exit -no_init scripts/check_slices.tcl

set limit_um 2.0
set failures 0
set checks 0

proc report_item {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_slices: pass  $text"
  } else {
    puts "check_slices: FAIL  $text"
    incr failures
  }
}

# Give a path from the project's root, or in full if it lies outside the project
# Links are kept, because build/ is a link whose target lies outside the project.
set root [file dirname [file dirname [file normalize [info script]]]]
proc project_path {path} {
  global root
  if {$path eq ""} {
    return $path
  }
  set parts {}
  foreach part [file split [file join [pwd] $path]] {
    if {$part eq ".."} {
      if {[llength $parts] > 1} {
        set parts [lrange $parts 0 end-1]
      }
    } elseif {$part ne "."} {
      lappend parts $part
    }
  }
  set path [file join {*}$parts]
  if {[string first "$root/" $path] == 0} {
    return [string range $path [string length "$root/"] end]
  }
  return $path
}

proc finish {} {
  global failures checks
  puts "check_slices: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

# Check the inputs
foreach variable {CHECK_ODB CHECK_PLAN} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  report_item [file readable $path] "$variable=[project_path $path] readable"
}
if {$failures > 0} {
  finish
}

# Read the slice plan written by the tile's placement
puts "check_slices: reading [project_path $::env(CHECK_PLAN)]"
set handle [open $::env(CHECK_PLAN) r]
set planned {}
set unparsed 0
set header_seen 0
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {!$header_seen} {
    set header_seen 1
    report_item [expr {$line eq "instance,x_um,y_um,orient,column,stage,line"}] "plan header: $line"
    continue
  }

  # Split from the right, since an instance name may hold a comma
  set fields [split $line ,]
  set count [llength $fields]
  if {$count < 7} {
    incr unparsed
    puts "check_slices: FAIL  plan line $line_number unparsed: $line"
    continue
  }
  lassign [lrange $fields end-5 end] x y orient column stage bit_line
  set name [join [lrange $fields 0 end-6] ,]
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is integer -strict $column]} {
    incr unparsed
    puts "check_slices: FAIL  plan line $line_number unparsed: $line"
    continue
  }
  lappend planned [list $name $x $y $orient "column $column $stage"]
}
close $handle
report_item [expr {$unparsed == 0}] "$unparsed plan lines unparsed"
report_item [expr {[llength $planned] > 0}] "[llength $planned] planned registers"

# Load the database
puts "check_slices: reading [project_path $::env(CHECK_ODB)]"
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  report_item 0 "read_db: $message"
  finish
}
set block [ord::get_db_block]
set unit [$block getDefUnits]

# Measure each register's distance from its site, by group
set groups [dict create]
set shown 0
foreach entry $planned {
  lassign $entry name x y orient group
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 missing 0 moved 0 worst 0.0]
  }
  dict with groups $group {
    incr count
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    set problem [expr {$inst eq "NULL" ? "missing" : "not placed"}]
    dict with groups $group {
      incr missing
    }
    if {[incr shown] <= 20} {
      puts "check_slices: FAIL  $name $problem"
    }
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {hypot(double($inst_x) / $unit - $x, double($inst_y) / $unit - $y)}]
  dict with groups $group {
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit_um} {
      incr moved
    }
  }
  if {$distance > $limit_um && [incr shown] <= 20} {
    puts [format "check_slices: FAIL  %s at (%.3f, %.3f), planned (%.3f, %.3f), %.3f um away" \
      $name [expr {double($inst_x) / $unit}] [expr {double($inst_y) / $unit}] $x $y $distance]
  }
}

# Find registers of the planned stages that the plan leaves out
set planned_names [dict create]
set bases [dict create]
foreach entry $planned {
  set name [lindex $entry 0]
  dict set planned_names $name 1
  dict set bases [regsub {(\\\[\d+\\\])*\$_.*$} $name ""] 1
}
set unplanned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $planned_names $name]
      && [dict exists $bases [regsub {(\\\[\d+\\\])*\$_.*$} $name ""]]} {
    lappend unplanned $name
  }
}
report_item [expr {[llength $unplanned] == 0}] "[llength $unplanned] registers of planned stages missing from the plan [lrange $unplanned 0 4]"

# Report each column and stage
dict for {group figures} $groups {
  dict with figures {
    report_item [expr {$missing == 0 && $moved == 0}] \
      [format "%s: %d registers, %d missing, %d beyond %.1f um, worst %.3f um" $group $count $missing $moved $limit_um $worst]
  }
}
finish
