# Flat timing of the top with its tiles
#
# Run as: sta -no_init -exit scripts/flat_timing.tcl, from the project's root, with
# FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_SPEF, FLAT_MODE (func
# or shift) and FLAT_CORNER (slow or fast) in the environment, and optionally
# FLAT_TILE_HOLD_PS, the worst hold of the tile's own run at that corner.

set failures 0
set checks 0

proc report_item {ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "flat_timing: pass  $text"
  } else {
    puts "flat_timing: FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "flat_timing: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

proc environment {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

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

# Check the inputs
set mode [environment FLAT_MODE]
set corner [environment FLAT_CORNER]
report_item [expr {$mode in {func shift}}] "mode '$mode'"
report_item [expr {$corner in {slow fast}}] "corner '$corner'"
foreach variable {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  set path [environment $variable]
  report_item [expr {$path ne "" && [file readable $path]}] "$variable=$path readable"
}
set sdc_file constraints/dpa_top_$mode.sdc
report_item [file readable $sdc_file] "constraints $sdc_file readable"
if {$failures > 0} {
  finish
}

# Read the corner's Liberty for every threshold voltage
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir [environment FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
  }
}
report_item [expr {[llength $libraries] == 15}] "[llength $libraries] Liberty files of the $corner corner, 15 expected"
foreach library $libraries {
  read_liberty $library
}

# Read both netlists and link the top
puts "flat_timing: reading $::env(FLAT_TILE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
if {[catch {
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design dpa_top
} message]} {
  report_item 0 "netlists link: $message"
  finish
}
set tiles [get_cells -quiet -filter "ref_name == dpa_tile" *]
report_item [expr {[llength $tiles] == 16}] "[llength $tiles] tile instances linked to the tile's netlist, 16 expected"
if {[llength $tiles] == 0} {
  finish
}

# Read the parasitics, the tile's once for each copy
puts "flat_timing: reading $::env(FLAT_TOP_SPEF)"
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  report_item 0 "top SPEF read: $message"
  finish
}
foreach tile $tiles {
  puts "flat_timing: reading $::env(FLAT_TILE_SPEF) for [get_full_name $tile]"
  if {[catch {read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)} message]} {
    report_item 0 "tile SPEF read for [get_full_name $tile]: $message"
    finish
  }
}

# Read the mode's constraints on the built tree
# The SDC's loads are timed wrongly until the top's SPEF is read again.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
puts "flat_timing: reading $sdc_file in mode $mode"
if {[catch {read_sdc $sdc_file} message]} {
  report_item 0 "constraints read: $message"
  finish
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  report_item 0 "top SPEF read again: $message"
  finish
}

# Check that every net is annotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  report_item [expr {$unannotated == 0}] "$unannotated drivers without parasitics"
} else {
  report_item 0 "parasitic annotation report unparsed: $annotation"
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
