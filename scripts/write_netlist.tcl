read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) written from $::env(CHECK_ODB)"
