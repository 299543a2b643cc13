# Flat timing of the top with its tiles
#
# Run as: sta -no_init -exit scripts/flat_timing.tcl, from the project's root, with
# FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_SPEF, FLAT_MODE (func
# or shift) and FLAT_CORNER (slow or fast) in the environment, and optionally
# FLAT_TILE_HOLD_PS, the worst hold of the tile's own run at that corner.

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

# Return the worst path slack in ps, or an empty string
proc worst_path_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report the whole design
puts "flat_timing: timing $mode at the $corner corner"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_item [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
report_item [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Report hold inside each tile and into it
set tile_registers [dict create]
foreach register [all_registers -cells] {
  set register_name [get_full_name $register]
  set slash [string first / $register_name]
  if {$slash > 0} {
    dict lappend tile_registers [string range $register_name 0 [expr {$slash - 1}]] $register
  }
}
set tile_worst ""
foreach tile $tiles {
  set name [get_full_name $tile]
  set registers [expr {[dict exists $tile_registers $name] ? [dict get $tile_registers $name] : {}}]
  set inputs [get_pins -of_objects $tile -filter "direction == input"]
  set inside [worst_path_slack -path_delay min -from $registers -to $registers]
  set entering [worst_path_slack -path_delay min -through $inputs -to $registers]
  if {$inside eq "" || $entering eq ""} {
    report_item 0 "$name: no hold path found among [llength $registers] registers"
    continue
  }
  report_item [expr {$inside >= 0 && $entering >= 0}] \
    [format "%s: hold inside %.1f ps, from its pins %.1f ps, %d registers" $name $inside $entering [llength $registers]]
  if {$tile_worst eq "" || $inside < $tile_worst} {
    set tile_worst $inside
  }
}

# Compare with the tile's own run
# The tile alone is timed with 15 ps of hold uncertainty and the flat run with 8,
# so its 7 ps of margin must cover what hold loses in flat timing.
set tile_alone [environment FLAT_TILE_HOLD_PS]
if {$tile_alone ne "" && $tile_worst ne ""} {
  set loss [expr {$tile_alone + 7.0 - $tile_worst}]
  report_item [expr {$loss <= 7.0}] [format "hold inside the tiles %.1f ps flat, %.1f ps alone, %.1f ps lost against the tile's 7 ps margin" \
    $tile_worst $tile_alone $loss]
} elseif {$tile_worst ne ""} {
  puts [format "flat_timing: note  worst hold inside the tiles %.1f ps; give FLAT_TILE_HOLD_PS to compare with the tile's own run" $tile_worst]
}
finish
