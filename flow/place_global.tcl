# First global placement, before the scan chains are stitched

source $::env(FLOW_ROOT)/flow/load.tcl

set_routing_layers -signal $route_layer_min-$route_layer_max
set_dont_use $place_dont_use

global_placement -density $place_density -timing_driven -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement
report_stage place_global
save_stage place_global
