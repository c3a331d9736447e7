# Netlist of a placed database

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST) from $::env(DATABASE)"
