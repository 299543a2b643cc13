# Netlist with power pins

read_db $::env(NETLIST_DB)
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) with power pins"
