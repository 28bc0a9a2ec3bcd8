# A constraint on a port that the partition does not have: the layout stage must stop on it.
set_input_delay 100 -clock clk [get_ports no_such_port]
