# Netlist of a layout database

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
puts "layout netlist: $::env(LAYOUT_NETLIST) from $::env(LAYOUT_DB)"
