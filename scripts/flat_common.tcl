# Reporting for the flat timing, reference and clock skew scripts, which set check_name

set failures 0
set checks 0

proc report_item {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "$::check_name: pass  $text"
  } else {
    puts "$::check_name: FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "$::check_name: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

proc environment {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Read the standard cells' Liberty of one corner for every threshold voltage
proc read_corner_libraries {corner} {
  set corner_tag [dict get {slow SS fast FF} $corner]
  set lib_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
    }
  }
  report_item [expr {[llength $libraries] == 15}] "[llength $libraries] Liberty files of the $corner corner, 15 expected"
  foreach library $libraries {
    read_liberty $library
  }
}
