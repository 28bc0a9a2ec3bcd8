# Global route, and repair on its parasitics

set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/load_corners.tcl

# supply pairs that a level's grid gains once its cells are placed and its tree is built
if {[info exists pdn_late_m5_offsets] && [llength $pdn_late_m5_offsets]} {
  source $::env(FLOW_ROOT)/flow/$pdn_grid_script
  partition_grid $pdn_late_m5_offsets
}

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $cts_layer_min-$route_layer_max
set_dont_use $place_dont_use
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max $route_adjustment

# Global routes timed by the extraction rules, where a level asks for it. The partitions' views carry their
# extracted insertion delay, and with the layer values the top's own tree came out 64 ps slower than extraction,
# their pins 28 to 44 ps slower. Hold repair then filled that false skew with buffers.
if {[info exists global_route_by_rules] && $global_route_by_rules} {
  time_routes_by_rules $platform_dir/rcx_patterns.rules
}

# Overflow does not stop the stage, so that detailed routing can show where it fails on a crowded floorplan.
set congestion_report $::env(FLOW_BUILD)/route_global.congestion.rpt
global_route -congestion_report_file $congestion_report -allow_congestion
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
puts "route_global: first route, setup wns [sta::worst_slack -max] hold wns [sta::worst_slack -min]"

# repair, then the routes of the cells it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_shift_hold route_global
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_stage route_global
write_guides $::env(FLOW_BUILD)/route_global.guide
save_stage route_global
