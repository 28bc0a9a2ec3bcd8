# Slice top level, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# scan held off
# Scan enable is low in functional operation, so shift paths through the scan flops are not timed here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# write ports, north edge
set write_inputs [get_ports {wr?_valid wr?_data* wr?_queue* wr?_eop}]
set_input_delay {*}$core -max 400 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 400 [get_ports wr?_ready]
set_output_delay {*}$core -min 0 [get_ports wr?_ready]

# dequeue ports, south edge
set dequeue_inputs [get_ports {dq?_valid dq?_queue*}]
set_input_delay {*}$core -max 550 $dequeue_inputs
set_input_delay {*}$core -min 0 $dequeue_inputs
set_output_delay {*}$core -max 550 [get_ports dq?_ready]
set_output_delay {*}$core -min 0 [get_ports dq?_ready]

# read ports, south edge
set read_outputs [get_ports {rd?_valid rd?_data* rd?_eop rd?_empty}]
set_output_delay {*}$core -max 450 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs
set_input_delay {*}$core -max 450 [get_ports rd?_credit]
set_input_delay {*}$core -min 0 [get_ports rd?_credit]

# register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -max 2500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_output_delay {*}$register_port -max 2500 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan chains, unused in this mode
# The test controller holds the scan ports still in functional operation, so they get a quarter of the period
# outside the slice. The chains of P0 and P3 reach the middle of the north edge through the strip, about 200 um.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 2500 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 2500 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]

# crossings between clk and reg_clk
# The two clocks are asynchronous. Request and done pass two-flop synchronizers, and the access fields and the
# answer are held across the handshake. The groups keep their paths (-allow_paths) so that the bound below
# still holds every crossing to one core period.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks reg_clk]
# Held fields and synchronizer inputs settle within one core period of their launch.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning, the synchronizers and the held fields take care of it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# Both resets are asserted asynchronously and released through their synchronizers, so they get a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
