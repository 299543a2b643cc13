# Top global route

# The stock global-route step ends in incremental routes that stop on the overflow over the
# tiles (GRT-0116), which the router counts against half of M6's tracks there. This step routes
# once with the overflow allowed and hands the guides to detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FASTROUTE_TCL)

# Route globally
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Report timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Report M6 over each tile
source $::env(TOP_FLOW_DIR)/m6_usage.tcl

# Write the guides and the database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
