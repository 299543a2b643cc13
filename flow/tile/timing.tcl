# Tile timing at one corner

set corner $::env(TILE_CORNER)
set tags {slow SS fast FF typical TT}
set tag [dict get $tags $corner]

# Load the corner, the placed tile and the mode's constraints
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_*.lib*] {
  read_liberty $lib
}
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report slack and the worst paths
set mode $::env(SIGNOFF_MODE)
puts [format "timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end
