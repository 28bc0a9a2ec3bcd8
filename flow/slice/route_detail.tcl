# Top detailed route and repair on extracted parasitics

set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/slice/load_corners.tcl
set rules $platform_dir/rcx_patterns.rules

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $cts_layer_min-$route_layer_max
set_dont_use $place_dont_use
read_guides $::env(FLOW_BUILD)/route_global.guide

# Routing stops with its violations left once the time is spent or the stop file appears, so that a
# floorplan that does not route still reaches the checks.
set drc_report $::env(FLOW_BUILD)/route_detail.drc.rpt
set route_options [list -droute_end_iter $droute_end_iter -droute_time_limit $droute_time_limit \
  -droute_stop_file $::env(FLOW_BUILD)/route_detail.stop]
detailed_route -output_drc $drc_report {*}$route_options

# repair on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
repair_routed_timing -rounds $routed_repair_rounds -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $rules] -route_args $route_options

# antennas
set antennas [check_antennas -report_file $::env(FLOW_BUILD)/route_detail.antenna.rpt]
puts "route_detail: antenna violations $antennas"
detailed_route -check_only -output_drc $drc_report
set violations [count_violations $drc_report]
puts "route_detail: router violations $violations"

save_stage route_detail
extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
report_stage route_detail
