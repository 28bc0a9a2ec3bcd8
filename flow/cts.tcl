# Clock tree, scan enable tree, and setup and hold repair on the placement

source $::env(FLOW_ROOT)/flow/load_corners.tcl
set block [ord::get_db_block]

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $cts_layer_min-$route_layer_max
set_dont_use $place_dont_use
estimate_parasitics -placement

# scan enable tree
# Scan enable is under case analysis in functional mode, and repair leaves such ports alone unless told.
repair_design -case_ports

# port buffers, kept through the repairs
set_opt_config -keep_port_buffers 1
buffer_ports

# bank clock gates, in the partition
# Each bank is clocked through its own sleep gate, which the tree builder balances with the bank behind it as one
# sink. The gate is placed at the bank's clock pin first: left where synthesis logic pulls it, in the north band,
# its long wire gave the bank a clock pin slew of 400 ps. Taking the banks off the tree instead, as is usual for
# macros, left them 190 ps behind the registers.
if {[info exists bank_clock_pin]} {
  set dbu [$block getDbUnitsPerMicron]
  set gate_offset [expr {round(($fp_macro_halo + 1.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [[$inst findITerm $bank_clock_pin] getBBox]
    set gate [[[[$inst findITerm $bank_clock_pin] getNet] getFirstOutput] getInst]
    set bank [$inst getBBox]
    if {[$pin xMin] < ([$bank xMin] + [$bank xMax]) / 2} {
      set x [expr {[$bank xMin] - $gate_offset - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$bank xMax] + $gate_offset}]
    }
    $gate setLocation $x [$pin yMin]
  }
  detailed_placement
}

# At the top the partitions' views carry their insertion delay (max_clock_tree_path), and the builder counts it at
# their clk pins, so the top registers are balanced against the partitions' own registers.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -max_sink_slew $cts_max_sink_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# timing with the tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
foreach pin [get_pins -hierarchical $cts_report_pins] {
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
