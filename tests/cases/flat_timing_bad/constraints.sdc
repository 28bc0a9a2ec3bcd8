# Flat timing case (ps, fF)

create_clock -name clk -period 100 [get_ports clk]
set_input_delay 20 -clock clk [get_ports wr0_data]
set_output_delay 20 -clock clk [get_ports rd0_data]
