# Top clock balance on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# Route globally
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Balance the tile pins and the groups on the global routes
# In the run of commit fdad01d's flow, the routed tree put W0's gated group
# 42 ps later than the placement's estimate had, and the east groups up to
# 31 ps earlier, which broke the port-register skew and hold into W0. The
# groups are measured first, the tile pins are balanced, and the groups are
# moved to the tiles' new mean. The database is written for the global-route
# step, which routes every net again in a session of its own, because repair
# after a changed netlist in this session stopped with EST-0104 (inconsistent
# parasitics state).
source $::env(TOP_FLOW_DIR)/clock_groups.tcl
set ::clock_groups [find_clock_groups]
set group_arrivals [report_groups]
set changed [balance_tile_pins route]
set target [expr {[dict get $group_arrivals tiles] + $::tile_pin_shift}]
set group_arrivals [shift_row_groups $group_arrivals]
incr changed [rebalance_groups route $group_arrivals $target]
puts "Clock balance on the global routes: $changed buffers added or removed"

# Legalize the new buffers and write the database
detailed_placement
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_2_balanced.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_balanced.sdc
