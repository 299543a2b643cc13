# Clock tree balance between the groups

set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_groups.tcl]
set block [ord::get_db_block]

# Balance the groups on the placement's wire estimates
foreach net [concat $::tile_tree_nets $::trunk_nets] {
  unset_dont_touch [get_nets [$net getName]]
}
connect_clock_clones
estimate_parasitics -placement
set ::clock_groups [find_clock_groups]
balance_groups tree 4 {
  detailed_placement
  estimate_parasitics -placement
}
global_connect
report_clock_skew -setup

# Repair setup and hold, then legalize
# The trunk's own buffers are kept from repair, so that it leaves the
# balanced trunk alone. The constraints are read again, since their port
# budgets count from the registers' mean clock arrival, which the delays above
# have moved. Hold repair may use the kit's delay cells, which the
# platform's list of unused cells bars with the other weak cells. The setup
# margin leaves room for the routing still to come, since setup read 125 ps
# worse on the global routes than after the first tree.
if {[info exists ::env(TOP_CLOCK_STUDY)]} {
  return
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(root|tile|delay|trunk|spoke)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
