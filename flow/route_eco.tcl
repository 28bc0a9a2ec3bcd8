# Routed ECO: where detailed routing left router violations, the nets around them are routed again. A violation
# on a net of the named group routes that whole group again with its own seed. Any other violation routes again,
# globally and then in detail, every net of a few pins whose pins span a window around it. A routed database with
# no violation is kept byte for byte.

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

# violation boxes of the router's own check, in database units, widened by a margin in microns
proc violation_windows {report block margin} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set windows {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
      lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
        [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
  }
  close $file
  return $windows
}

# signal nets of two to route_eco_pins pins whose pins' bounding box meets a window
proc window_nets {block windows} {
  global route_eco_pins
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > $route_eco_pins} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$right >= $x0 && $left <= $x1 && $top >= $y0 && $bottom <= $y1} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# the report of the router's last check, which the detailed route stage writes beside its database
set before_report [file rootname $::env(FLOW_INPUT)].drc.rpt
if {![file exists $before_report]} {
  error "route_eco: no router report $before_report"
}
set before [count_violations $before_report]
set group [expr {[info exists route_eco_nets] ? $route_eco_nets : {}}]
set hit {}
set others {}
foreach name [violation_nets $before_report] {
  if {[lsearch -exact $group $name] >= 0} {
    lappend hit $name
  } else {
    lappend others $name
  }
}
puts "route_eco: router violations before $before, on the group's nets: [llength $hit] ([join $hit {, }]),\
  on other nets: [llength $others]"
if {$before && ![llength $hit] && ![llength $others]} {
  error "route_eco: $before violations in $before_report name no net"
}

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {![llength $hit] && ![llength $others]} {
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_BUILD)/route_eco.odb
  file copy -force [file rootname $::env(FLOW_INPUT)].def $::env(FLOW_BUILD)/route_eco.def
  puts "route_eco: the routed database is kept as it is"
} else {
  set route_options [list -droute_end_iter $droute_end_iter]
  if {[llength $others]} {
    set nets [window_nets $block [violation_windows $before_report $block $route_eco_margin]]
    if {[llength $hit]} {
      set nets [lsort -unique [concat $nets $group]]
    }
    puts "route_eco: [llength $nets] nets of $route_eco_pins pins or fewer span a window of $route_eco_margin um\
      around a violation, routed again globally and in detail"
    global_route -start_incremental
    destroy_wires $block $nets
    global_route -end_incremental
  } else {
    destroy_wires $block $group
    lappend route_options -or_seed $route_eco_seed
    puts "route_eco: [llength $group] nets routed again, seed $route_eco_seed"
  }
  detailed_route -output_drc $::env(FLOW_BUILD)/route_eco.drc.rpt {*}$route_options
  detailed_route -check_only -output_drc $::env(FLOW_BUILD)/route_eco.drc.rpt
  puts "route_eco: router violations after [count_violations $::env(FLOW_BUILD)/route_eco.drc.rpt]"
  save_stage route_eco
}
