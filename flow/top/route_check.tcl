# Global route of the placed top

# Route the placed database globally, clock nets as signals, to judge M6 over the tile rows early
read_db $::env(TOP_DB)
source $::env(TOP_FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $::env(TOP_BUILD)/congestion.rpt -allow_congestion -congestion_iterations 5 -verbose

# Report M6 over each tile
source $::env(TOP_FLOW_DIR)/m6_usage.tcl
