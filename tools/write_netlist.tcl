# Netlist of a layout database, for the equivalence checker
read_db $::env(FLOW_INPUT)
write_verilog $::env(NETLIST_OUT)
