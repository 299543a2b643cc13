# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage
# Both store the inverse of their data at QN, so the netlist's function stays the same.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "no scan flip-flop for $master_name"
  }

  # Keep the connections of the old flip-flop
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # Create the scan flip-flop under the same name
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flip-flops for scan flip-flops"

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
