# Threshold-voltage mix of a placed or routed level
#
# Run as: CHECK_ODB=FILE openroad -exit -no_init scripts/check_vt_mix.tcl

set slvt_limit 0.28
set failures 0
set checks 0

proc report_item {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "check_vt_mix: pass  $text"
  } else {
    puts "check_vt_mix: FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "check_vt_mix: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

# Load the database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  report_item 0 "database CHECK_ODB=[expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {}}] readable"
  finish
}
puts "check_vt_mix: reading $::env(CHECK_ODB)"
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  report_item 0 "read_db: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report_item 0 "database holds a block"
  finish
}

# Count logic cells by flavour
# Fill and decap (CORE SPACER in ASAP7), taps, end caps and hardened blocks are
# left out, tie cells are counted.
set counted [dict create SL 0 L 0 R 0 other 0]
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    dict incr left_out [expr {[$master isBlock] ? "BLOCK" : $type}]
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counted $flavour
  } else {
    dict incr counted other
  }
}
set total [tcl::mathop::+ {*}[dict values $counted]]
set slvt [dict get $counted SL]

# Report
puts "check_vt_mix: counted logic cells of types CORE, CORE_TIEHIGH and CORE_TIELOW: $total"
puts "check_vt_mix: by flavour SLVT [dict get $counted SL], LVT [dict get $counted L], RVT [dict get $counted R], other [dict get $counted other]"
puts "check_vt_mix: left out by type: $left_out"
report_item [expr {$total > 0}] "$total logic cells counted"
report_item [expr {[dict get $counted other] == 0}] "[dict get $counted other] cells of no known flavour"
if {$total > 0} {
  set share [expr {double($slvt) / $total}]
  report_item [expr {$share <= $slvt_limit}] [format "SLVT %d of %d cells, %.1f%%, limit %.0f%%" $slvt $total [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
}
finish
