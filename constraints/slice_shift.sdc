# Slice top level, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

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

# core ports and the core chains, scan enable included
set core_inputs [get_ports {wr?_valid wr?_data* wr?_queue* wr?_eop dq?_valid dq?_queue* rd?_credit scan_en}]
set core_outputs [get_ports {wr?_ready dq?_ready rd?_valid rd?_data* rd?_eop rd?_empty}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port and its chain
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[19]}]
set_input_delay {*}$register_port -max 4000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[19]}]
set_output_delay {*}$register_port -max 4000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# crossings between clk and reg_clk
# The two clocks stay asynchronous in shift, and no chain mixes them. The groups keep their paths
# (-allow_paths) so that the bound below still holds every crossing to one core period, as in func.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks reg_clk]
# Held fields and synchronizer inputs settle within one core period of their launch. The bound is set between
# registers: taken from the clock, it also caught scan_en, which is timed on clk with its shift budget of 4 ns
# and reaches the enables of the register port's chain on reg_clk.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
# Hold between unrelated clocks has no meaning, the synchronizers and the held fields take care of it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# Both resets are asserted asynchronously and released through their synchronizers, so they get a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
