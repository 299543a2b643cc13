# Cell outlines of a database
#
# Run as: openroad -exit -no_init scripts/dump_cells.tcl with PICTURE_ODB and
# PICTURE_CSV in the environment.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set handle [open $::env(PICTURE_CSV) w]
set die [$block getDieArea]
puts $handle "die,,[expr {double([$die xMin]) / $dbu}],[expr {double([$die yMin]) / $dbu}],[expr {double([$die xMax]) / $dbu}],[expr {double([$die yMax]) / $dbu}]"

# Write one line for each placed instance
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  puts $handle "[$inst getName],$master,[expr {double([$box xMin]) / $dbu}],[expr {double([$box yMin]) / $dbu}],[expr {double([$box xMax]) / $dbu}],[expr {double([$box yMax]) / $dbu}]"
}
close $handle
puts "dump_cells: wrote [llength [$block getInsts]] cells to $::env(PICTURE_CSV)"
