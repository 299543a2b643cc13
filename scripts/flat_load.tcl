# Flat design of the top with its tiles
#
# Sourced by the flat timing and clock skew scripts, which set check_name.

source [file join [file dirname [info script]] flat_common.tcl]

# Check the inputs
set mode [environment FLAT_MODE]
set corner [environment FLAT_CORNER]
report_item [expr {$mode in {func shift}}] "mode '$mode'"
report_item [expr {$corner in {slow fast}}] "corner '$corner'"
foreach variable {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  set path [environment $variable]
  report_item [expr {$path ne "" && [file readable $path]}] "$variable=$path readable"
}
set sdc_file [environment FLAT_SDC constraints/dpa_top_$mode.sdc]
report_item [file readable $sdc_file] "constraints $sdc_file readable"
if {$failures > 0} {
  finish
}

# Read the corner's Liberty for every threshold voltage
read_corner_libraries $corner

# Read both netlists and link the top
puts "$::check_name: reading $::env(FLAT_TILE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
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
puts "$::check_name: reading $::env(FLAT_TOP_SPEF)"
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  report_item 0 "top SPEF read: $message"
  finish
}
foreach tile $tiles {
  puts "$::check_name: reading $::env(FLAT_TILE_SPEF) for [get_full_name $tile]"
  if {[catch {read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)} message]} {
    report_item 0 "tile SPEF read for [get_full_name $tile]: $message"
    finish
  }
}

# Read the mode's constraints on the built tree
# The SDC's loads are timed wrongly until the top's SPEF is read again.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
puts "$::check_name: reading $sdc_file in mode $mode"
if {[catch {read_sdc $sdc_file} message]} {
  report_item 0 "constraints read: $message"
  finish
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  report_item 0 "top SPEF read again: $message"
  finish
}

# Return 1 if a driver pin or input port shares its net with a load
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net in {"" NULL}} {
    return 0
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  return [expr {[llength $pins] + [llength $ports] > 1}]
}

# Return the tile instance that holds a pin, or top
proc level_of {pin} {
  set parts [split $pin /]
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

# Check that every loaded net is annotated
# Leave out drivers without a load, because the clock tree's dummy loads (clkload*) have an
# open output and unread inputs have no wire, so no SPEF holds a net for them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
set partial [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
if {$partial < 0} {
  set partial [llength $annotation]
}
if {$first < 0 || $partial < $first} {
  report_item 0 "parasitic annotation report unparsed: [lrange $annotation 0 3]"
  finish
}
set missing {}
set unloaded 0
foreach line [lrange $annotation [expr {$first + 1}] [expr {$partial - 1}]] {
  set driver [string trim $line]
  if {$driver eq ""} {
    continue
  }
  if {[has_load $driver]} {
    lappend missing $driver
  } else {
    incr unloaded
  }
}
report_item [expr {[llength $missing] == 0}] [string trim "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"]
puts "$::check_name: note  $unloaded drivers without a load carry no parasitics and are left out"

# Check that no load is missing from its driver's network within one level
# The annotation report stops at a tile pin, while the delay calculator joins the top's network
# to the tile's there, so only a load behind a tile pin may be reported as missing.
set open_loads {}
set crossing 0
set driver ""
foreach line [lrange $annotation [expr {$partial + 1}] end] {
  if {[regexp {^  (\S+)} $line -> load]} {
    if {[level_of $driver] eq [level_of $load]} {
      lappend open_loads "$driver to $load"
    } else {
      incr crossing
    }
  } elseif {[regexp {^ (\S+)} $line -> pin]} {
    set driver $pin
  }
}
report_item [expr {[llength $open_loads] == 0}] \
  [string trim "[llength $open_loads] loads missing from their driver's network within one level [lrange $open_loads 0 4]"]
puts "$::check_name: note  $crossing loads behind a tile pin are left to the delay calculator's joined networks"
