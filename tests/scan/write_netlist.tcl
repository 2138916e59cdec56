# Netlist of a routed database

read_db $::env(DB)
write_verilog $::env(NETLIST)
