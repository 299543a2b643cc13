# Repair after the clock tree

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
