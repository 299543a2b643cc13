# SLVT-heavy copy of a database

# Swap every RVT cell that has an SLVT twin
read_db $::env(FAULT_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name] && [set twin [$db findMaster $twin_name]] ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "vt_mix_slvt: $swapped cells swapped to SLVT"
write_db $::env(FAULT_OUT)
