# Repair and legal placement with the chains stitched

source $::env(FLOW_ROOT)/flow/load.tcl

set_routing_layers -signal $route_layer_min-$route_layer_max
set_dont_use $place_dont_use

# the stitched chains change the loads, so placement is refined before repair
global_placement -incremental -density $place_density -timing_driven -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage place_detail
save_stage place_detail
