# Flat timing of the slice with its four partitions, one mode and corner a session

set out $::env(FLAT_OUT)
set corner $::env(FLAT_CORNER)
set platform_dir $::env(PLATFORM_DIR)

# inputs
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_SPEF) \
  {*}$::env(FLAT_SDC) {*}$::env(FLAT_MACRO_LIBS)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat_timing: missing input $file"
    exit 1
  }
}

# libraries
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
    if {![llength $found]} {
      puts "flat_timing: no $group $vt library at $tag"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
# the banks and register files have a typical view only, read at every corner
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}

# both levels' netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pbuf_slice

# Clock gates whose enable the netlist ties low
# The top ties low the enable of one write lane's clock gate in each partition. OpenSTA then takes the gate's
# clock as held off even where its test enable (scan_en) is free, so in shift the flops behind it launch nothing
# and the next flop's scan input goes untimed; on silicon the gate passes the clock whenever scan_en is high.
# Such enables are found here, from the netlist's ties alone, and taken off their tie once the parasitics are
# in, before any timing; the gate then passes the clock in both modes. In func this times flops that never
# clock, which only adds paths. The enables are listed in held_gates.txt and, being open then, they are left
# out of the unconstrained endpoints by name.
set held_enables {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  if {[sta::pin_sim_logic_value $enable] eq "0"} {
    lappend held_enables $enable
  }
}

# parasitics, both levels in one file
# Read with -path, each partition's parasitics stop at its pins, and OpenSTA leaves the nets that cross a
# partition edge partly unannotated (8,150 drivers on the first routed top). merge_spef.py joins them.
read_spef $::env(FLAT_SPEF)

# constraints
# The top's constraints set loads on its outputs after the parasitics are in, and OpenSTA times such a load
# wrongly until the net's parasitics are read again, so the SPEF is read a second time.
set clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)

set held_gates [open $out/held_gates.txt w]
foreach enable $held_enables {
  puts $held_gates [get_full_name $enable]
  disconnect_pin [get_full_name [get_nets -of_objects $enable]] $enable
}
close $held_gates

# The banks inside the partitions have a typical view only. The partition's own constraints give them twice
# the cells' derate, and the top's constraints don't name them, so the flat run sets it here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out/endpoints.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $out/endpoints.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out/paths.rpt

# annotation and constraints
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt

# A driver with no load has no wire, so no parasitics, and is listed apart.
set annotation [open $out/annotation.rpt]
set unannotated [open $out/unannotated.tsv w]
puts $unannotated "driver\tloads\tannotation"
set section ""
foreach line [split [read $annotation] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly ne "" ? "partial" : "none"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set driver ""
    if {$pin ne ""} {
      set driver [get_full_name [get_cells -of_objects $pin]]
    } else {
      set pin [get_ports -quiet $name]
    }
    set loads -1
    if {$pin ne ""} {
      set loads 0
      foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
        if {[get_property $load is_port] || [get_full_name [get_cells -of_objects $load]] ne $driver} {
          incr loads
        }
      }
    }
    puts $unannotated "$name\t$loads\t$section"
  }
}
close $annotation
close $unannotated

set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps $setup_wns"
puts $summary "setup_tns_ps $setup_tns"
puts $summary "hold_wns_ps $hold_wns"
puts $summary "hold_tns_ps $hold_tns"
puts $summary "registers [llength [all_registers -cells]]"
close $summary

set clocks [open $out/clocks.tsv w]
puts $clocks "clock\tperiod_ps"
foreach clock [all_clocks] {
  puts $clocks "[get_name $clock]\t[get_property $clock period]"
}
close $clocks

# clock arrival at every flop, midway between early and late
# Clock gates and the macros are no sinks of the tree, so they are left out, as the sign-off command does.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      lappend found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

if {[info exists ::env(FLAT_CLOCK_ARRIVALS)] && $::env(FLAT_CLOCK_ARRIVALS)} {
  set registers [dict create]
  set arrivals [open $out/clock_arrivals.tsv w]
  puts $arrivals "clock\tpin\tarrival_ps"
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fake* $cell]} {
      continue
    }
    foreach {clock arrival} [clock_arrival $pin] {
      puts $arrivals "$clock\t[get_full_name $pin]\t$arrival"
    }
    dict set registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
  }
  close $arrivals

  # flops that capture from an input port or launch to an output port
  set ports [open $out/port_registers.tsv w]
  puts $ports "port\tdirection\tclock_pin"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set instance [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $instance]} {
        puts $ports "$name\t$direction\t[dict get $registers $instance]"
      }
    }
  }
  close $ports
}

puts "flat_timing: done"
