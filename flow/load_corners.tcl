# Design loading with the slow and the fast corner, for the stages that repair timing

source $::env(FLOW_SETTINGS)
set_thread_count $flow_threads

# libraries
source $::env(FLOW_ROOT)/flow/read_lefs.tcl
# corner_libs(CORNER) keeps the files read at each corner
define_corners {*}$timing_corners
foreach corner $timing_corners {
  set tag [string toupper $corner]
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      lappend corner_libs($corner) [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  # the SRAMs have a typical view only, read at every corner
  lappend corner_libs($corner) {*}$::env(FLOW_MACRO_LIBS)
  # the top reads the routed partition's own view of each corner
  if {[info exists ::env(FLOW_PARTITION_VIEWS)]} {
    lappend corner_libs($corner) $::env(FLOW_PARTITION_VIEWS)/${fp_partition}_$corner.lib
  }
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(FLOW_INPUT)

# The router's own settings, where the tools give any. Without them its repair at global route put 19,000
# buffers on the top's nets over the partitions against switching neighbours, which no limit asks for.
if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
  source $::env(FLOW_ROUTER_SETTINGS)
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

# timing
# Behind the tree the port budgets count from the mean clock arrival, which the constraints work out as they are
# read. A stage reads them again once it has parasitics, so that the mean is taken over real wires, and then
# makes the parasitics again, to take the loads that were read anew.
if {![info exists clock_tree_built]} {
  set clock_tree_built 0
}
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# the worst slack at a cell's outputs, max for setup or min for hold; 1e9 where none is timed
proc output_slack {inst {side max}} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc count_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

proc save_stage {name} {
  write_db $::env(FLOW_BUILD)/$name.odb
  write_def $::env(FLOW_BUILD)/$name.def
}

proc report_stage {name} {
  set report $::env(FLOW_BUILD)/$name.timing.rpt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_checks -path_delay max -group_path_count $::report_paths -sort_by_slack -format end >> $report
  report_checks -path_delay min -group_path_count $::report_paths -sort_by_slack -format end >> $report
  report_checks -path_delay max -group_path_count $::report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
  report_checks -path_delay min -group_path_count $::report_paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} >> $report
  report_tns >> $report
  report_clock_skew >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
  puts "stage $name: setup wns [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold wns [sta::worst_slack -min] tns [sta::total_negative_slack -min]"
  report_design_area
}

# The scan inputs and the scan enable tree are untimed while scan_en is held low, so for shift they are repaired
# with it free: slew on the enable tree, and hold on the chains and on scan_en with its shift-mode delay of 0.
proc repair_shift_hold {stage} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  repair_design
  repair_timing -hold -hold_margin $::scan_hold_margin -max_buffer_percent $::hold_buffer_percent
  puts "$stage: with scan_en free, hold wns [sta::worst_slack -min] tns [sta::total_negative_slack -min]"
  read_constraints
}
