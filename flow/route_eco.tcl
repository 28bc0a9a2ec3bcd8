# Routed ECO: where detailed routing left router violations on nets of a named group, that whole group is routed
# again together, with its own seed. A routed database with no violation on the group is kept byte for byte.

set clock_tree_built 1
source $::env(FLOW_ROOT)/flow/load_corners.tcl
set block [ord::get_db_block]

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $cts_layer_min-$route_layer_max
set_dont_use $place_dont_use

# nets of each violation that the router's own check reports
proc violation_nets {report} {
  set file [open $report]
  set nets {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# the report of the router's last check, which the detailed route stage writes beside its database
set before_report [file rootname $::env(FLOW_INPUT)].drc.rpt
if {![file exists $before_report]} {
  error "route_eco: no router report $before_report"
}
set before [count_violations $before_report]
set group [expr {[info exists route_eco_nets] ? $route_eco_nets : {}}]
set hit {}
foreach name [violation_nets $before_report] {
  if {[lsearch -exact $group $name] >= 0} {
    lappend hit $name
  }
}
puts "route_eco: router violations before $before, on the group's nets: [llength $hit] ([join $hit {, }])"

if {![llength $hit]} {
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_BUILD)/route_eco.odb
  file copy -force [file rootname $::env(FLOW_INPUT)].def $::env(FLOW_BUILD)/route_eco.def
  puts "route_eco: the routed database is kept as it is"
} else {
  foreach name $group {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_eco: [llength $group] nets routed again, seed $route_eco_seed"
  detailed_route -output_drc $::env(FLOW_BUILD)/route_eco.drc.rpt -droute_end_iter $droute_end_iter -or_seed $route_eco_seed
  detailed_route -check_only -output_drc $::env(FLOW_BUILD)/route_eco.drc.rpt
  puts "route_eco: router violations after [count_violations $::env(FLOW_BUILD)/route_eco.drc.rpt]"
  save_stage route_eco
}
