# Replay the top ECO's clock balance and write each register's clock arrival
#
# A study script, run as the ECO is, through the flow's run target:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/top/config.mk WORK_HOME=$PWD/build/dpa_top \
#     FLOW_VARIANT=replay RUN_SCRIPT=$PWD/scripts/study/eco_clock_replay.tcl \
#     CORNERS='slow typical fast' TOP_ECO_DB=... TOP_ECO_SDC=$PWD/constraints/dpa_top_func.sdc \
#     TOP_ECO_SLOW_SPEF=... REPLAY_OUT=arrivals run
# It reads the routed base and its SS parasitics, writes REPLAY_OUT.before,
# runs flow/top/eco_clock.tcl, and writes REPLAY_OUT.after: one line per
# register ("name late_arrival_ps") and one per tile pin ("PIN tile arrival").

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_DB)
set block [ord::get_db_block]
read_spef -corner slow $::env(TOP_ECO_SLOW_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc write_arrivals {file_name} {
  set out [open $file_name w]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    puts $out "[$inst getName] [get_property [get_pins [$clock getName]] arrival_max_rise]"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dpa_tile"} {
      puts $out "PIN [$inst getName] [get_property [get_pins [[$inst findITerm clk] getName]] arrival_max_rise]"
    }
  }
  close $out
}
write_arrivals $::env(REPLAY_OUT).before
source [file join [file dirname [info script]] .. .. flow top eco_clock.tcl]
write_arrivals $::env(REPLAY_OUT).after
