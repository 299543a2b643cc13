# Slice registers moved and unplaced in a copy of a database

# Move the first planned register 2.7 um east and unplace the second
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set handle [open $::env(FAULT_PLAN) r]
set names {}
while {[gets $handle line] >= 0 && [llength $names] < 2} {
  if {[regexp {^([^#][^,]*),[-0-9.]+,} $line -> name]} {
    lappend names $name
  }
}
close $handle
set moved [$block findInst [lindex $names 0]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2700}] $y
[$block findInst [lindex $names 1]] setPlacementStatus NONE
puts "slice_move: moved [lindex $names 0], unplaced [lindex $names 1]"
write_db $::env(FAULT_OUT)
