# Bank-group partition, functional mode (ps, fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan held off
# Scan enable is low in functional operation, so shift paths through the scan flops are not timed here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# write port, own pins on the north edge
set write_inputs [get_ports {wr_valid wr_data* wr_queue* wr_eop}]
set_input_delay {*}$outside -max 450 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 450 [get_ports wr_ready]
set_output_delay {*}$outside -min 0 [get_ports wr_ready]

# dequeue port, south edge
set dequeue_inputs [get_ports {dq_valid dq_queue*}]
set_input_delay {*}$outside -max 600 $dequeue_inputs
set_input_delay {*}$outside -min 0 $dequeue_inputs
set_output_delay {*}$outside -max 600 [get_ports dq_ready]
set_output_delay {*}$outside -min 0 [get_ports dq_ready]

# read port, south edge
set read_outputs [get_ports {rd_valid rd_data* rd_eop rd_empty}]
set_output_delay {*}$outside -max 500 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs
set_input_delay {*}$outside -max 500 [get_ports rd_credit]
set_input_delay {*}$outside -min 0 [get_ports rd_credit]

# lanes, control buses and reset, east and west edges
set neighbour_inputs [get_ports {wo_in* wi_in* ro_in* ri_in* di_in* up_outer_in* dn_inner_in* rst_n}]
set_input_delay {*}$outside -max 600 $neighbour_inputs
set_input_delay {*}$outside -min 0 $neighbour_inputs
set neighbour_outputs [get_ports {wo_out* wi_out* ro_out* ri_out* do_out* up_inner_out* dn_outer_out*}]
set_output_delay {*}$outside -max 650 $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs

# scan chains, north edge
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
