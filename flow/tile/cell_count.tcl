# Cell count of a netlist

set netlist [lindex $argv 0]
if {![file exists $netlist]} {
  puts "cell count: $netlist is missing"
  exit 1
}

# Count instances by kind
set total 0
set flops 0
set gates 0
set slvt 0
set buffers 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+(\w+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(} $line -> cell flavour]} {
    continue
  }
  incr total
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops
  } elseif {[regexp {^ICG} $cell]} {
    incr gates
  } elseif {[regexp {^(BUF|TIE)} $cell]} {
    incr buffers
  }
  if {$flavour eq "SL"} {
    incr slvt
  }
}
close $handle

puts [format "%-70s cells %6d  flops %5d  clock gates %4d  buffers and ties %5d  SLVT %4.1f%%" \
  $netlist $total $flops $gates $buffers [expr {100.0 * $slvt / max($total, 1)}]]
