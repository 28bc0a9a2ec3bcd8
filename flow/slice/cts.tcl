# Top clock tree, scan enable tree, and setup and hold repair on the placement

source $::env(FLOW_ROOT)/flow/load_corners.tcl

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $cts_layer_min-$route_layer_max
set_dont_use $place_dont_use
estimate_parasitics -placement

# scan enable tree
repair_design -case_ports

# port buffers, kept through the repairs
set_opt_config -keep_port_buffers 1
buffer_ports

# The partitions' views carry their insertion delay (max_clock_tree_path), and the builder counts it at their clk
# pins, so the top registers are balanced against the partitions' own registers.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size

# timing with the tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
foreach pin [concat [get_pins u_group*/clk] [get_pins -hierarchical *u_macro/?clk]] {
  puts "cts: [get_full_name $pin] arrival [get_property $pin arrival_max_rise]"
}
report_clock_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_shift_hold cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
