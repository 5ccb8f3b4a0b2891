# Netlist of a layout database for the equivalence check

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
