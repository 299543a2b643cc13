# dpa_top timing at the slow corner

set design $::env(TOP_DB)
set mode $::env(TOP_MODE)
set report $::env(TOP_REPORT)
set tile_views $::env(TILE_ABSTRACT)
set ::env(SIGNOFF_MODE) $mode

# Read the slow corner's views
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $tile_views/dpa_tile_slow.lib
read_db $design

# Read the mode's constraints and estimate the wires
read_sdc $::env(TOP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report the worst paths of each clock group
puts "Mode $mode"
report_wns
report_tns
report_worst_slack -min
set file [open $report w]
puts $file "Mode $mode, slow corner, placement parasitics"
puts $file "wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max] hold [sta::worst_slack_cmd min]"
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Wrote $report"
