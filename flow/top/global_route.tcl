# Top global route

# The stock global-route step ends in incremental routes that stop on the overflow over the
# tiles (GRT-0116), which the router counts against half of M6's tracks there. This step routes
# with the overflow allowed, repairs on the global routes, and reroutes the changed nets
# incrementally, with the overflow allowed again.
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

# Balance the clock groups again on the global routes
# The routed trunk wires are longer than the placement's estimate, and by a
# different amount for each group.
source $::env(TOP_FLOW_DIR)/clock_groups.tcl
# The delays go in one round, and the design is then routed again in full, since the estimator
# refused repair after an incremental route here (EST-0104).
set ::clock_groups [find_clock_groups]
balance_groups route 1 {
  detailed_placement
  estimate_parasitics -placement
}
global_connect
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_balanced.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_groups
report_worst_slack -max
report_worst_slack -min

# Repair slew, setup and hold on the global routes
# Long clock wires scale less than the cells from the slow corner to the fast one, so the
# groups balanced at the slow corner part again at the fast corner once the wires are routed.
if {$::env(TOP_GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_design_helper
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Report M6 over each tile
source $::env(TOP_FLOW_DIR)/m6_usage.tcl

# Write the guides and the database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
