# Fill, checks and the final database, netlist and timing

set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/load_corners.tcl
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# threshold recovery, where the level asks for it
if {[info exists vt_recover_floor]} {
  extract_parasitics -for_timing -ext_model_file $rules
  read_constraints
  extract_parasitics -for_timing -ext_model_file $rules
  source $::env(FLOW_ROOT)/flow/vt_recover.tcl
}

# slew guard, where the level asks for it, after the recovery so that no recovery undoes it
if {[info exists guard_slew_limit]} {
  source $::env(FLOW_ROOT)/flow/slew_guard.tcl
}

# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $::env(FLOW_BUILD)/final.drc.rpt
set violations [count_violations $::env(FLOW_BUILD)/final.drc.rpt]
set antennas [check_antennas -report_file $::env(FLOW_BUILD)/final.antenna.rpt]
puts "final: wiring faults $wiring_faults, router violations $violations, antenna violations $antennas"
check_power_grid -net VDD
check_power_grid -net VSS

# scan enable tree
set scan_en_cells {}
foreach iterm [[$block findNet scan_en] getITerms] {
  lappend scan_en_cells [[[$iterm getInst] getMaster] getName]
}
puts "final: scan_en drives [join $scan_en_cells {, }]"

write_verilog $::env(FLOW_BUILD)/final.v
save_stage final

extract_parasitics -for_timing -ext_model_file $rules
read_constraints
extract_parasitics -for_timing -ext_model_file $rules
report_stage final
