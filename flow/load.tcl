# Design loading for every stage

source $::env(FLOW_SETTINGS)
set_thread_count $flow_threads

# libraries
source $::env(FLOW_ROOT)/flow/read_lefs.tcl
set corner [string toupper [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "ss"}]]
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach lib $::env(FLOW_MACRO_LIBS) {
  read_liberty $lib
}

# design, from the netlist or the previous stage
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# timing
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}

proc report_stage {name} {
  set report $::env(FLOW_BUILD)/$name.timing.rpt
  report_worst_slack -max > $report
  report_checks -path_delay max -group_path_count $::report_paths -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count $::report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
  report_tns >> $report
  report_design_area >> $report
  puts "stage $name: wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
  report_design_area
}
