# Top global route

# It starts from the tree balanced again on a first global route (clock_route_balance.tcl),
# repairs on the global routes, and reroutes the changed nets incrementally. No overflow is
# allowed in either route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_balanced.odb 4_2_balanced.sdc
source $::env(FASTROUTE_TCL)

# Route globally
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Report timing on the global routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Report the tile pins and the groups as balanced on the global routes
source $::env(TOP_FLOW_DIR)/clock_groups.tcl
balance_tile_pins check 0
set ::clock_groups [find_clock_groups]
report_groups

# Repair slew, setup and hold on the global routes
# The routed trunk wires differ from the placement's estimate by a different amount for each
# clock group, and long wires scale less than cells from the slow corner to the fast one, so
# the groups balanced after the tree part a little on the global routes.
if {$::env(TOP_GRT_REPAIR)} {
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  estimate_parasitics -global_routing
  repair_design_helper
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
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
