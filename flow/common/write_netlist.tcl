# Netlist of a layout database

read_db $::env(NETLIST_DB)

# Write the logic alone, without supply nets or physical cells
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
