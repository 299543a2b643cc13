# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 711 "No scan_en net to drive the scan enables"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set flops_per_tie 24

# Collect the plain flops, grouped by register
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master -> size flavour]} {
    set register [regsub {(\[\d+\])*\$_.*$} [string map {\\ ""} [$inst getName]] ""]
    dict lappend groups $register [list $inst $size $flavour]
  } elseif {[string match "DFF*" $master] || [string match "DHL*" $master] || [string match "DLL*" $master]} {
    utl::error FLW 712 "[$inst getName] is a $master, which has no scan twin"
  }
}

# Replace each flop by a scan flop with the same name and nets
set swapped 0
set ties 0
dict for {register flops} $groups {
  set count 0
  foreach entry $flops {
    lassign $entry inst size flavour

    # Give every few flops of a register one tie cell for SI
    if {$count % $flops_per_tie == 0} {
      set tie [odb::dbInst_create $block $tie_master "scan_tie_$ties"]
      set tie_net [odb::dbNet_create $block "scan_tie_net_$ties"]
      [$tie findITerm L] connect $tie_net
      incr ties
    }
    incr count

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster "SDFHx${size}_ASAP7_75t_$flavour"] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
  }
}
puts "Scan flops: $swapped swapped, $ties tie cells on SI"
