# Routed ECO: where detailed routing left router violations, the nets around them are routed again. A violation
# on a net of the named group routes that whole group again with its own seed. Any other violation routes again,
# globally and then in detail, every net of a few pins whose pins span a window around it.
# The revision's patch (flow/eco/), where it names any, inserts hold buffers ahead of given pins, whose nets the
# same incremental routing takes, and makes given cells their faster twins. A routed database with no violation
# and an empty patch is kept byte for byte.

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

# signal nets of two to route_eco_pins pins whose pins' bounding box meets a window; a pin on a macro or a
# partition counts as the whole box of its instance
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

# the revision's patch: route_eco_hold, a list of {instance pin buffer}, and route_eco_faster, a list of instances
set route_eco_hold {}
set route_eco_faster {}
if {[info exists ::env(FLOW_ECO)]} {
  source $::env(FLOW_ECO)
}
set patched [expr {[llength $route_eco_hold] + [llength $route_eco_faster]}]

# A hold buffer goes between a pin and its net, at the pin's cell; the legalizer then moves it, and only it, to a
# free site. It returns the buffer's name and the names of the two nets whose pins changed.
proc insert_hold_buffer {block instance pin buffer} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "route_eco: the patch names $instance, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "route_eco: $instance has no input $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "route_eco: $instance/$pin is not connected"
  }
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "route_eco: no cell $buffer"
  }
  set index 0
  while {[$block findInst eco_hold_$index] ne "NULL" || [$block findNet eco_hold_net_$index] ne "NULL"} {
    incr index
  }
  set new [odb::dbInst_create $block $master eco_hold_$index]
  set new_net [odb::dbNet_create $block eco_hold_net_$index]
  $new_net setSigType SIGNAL
  lassign [$inst getLocation] x y
  $new setOrient [$inst getOrient]
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  foreach new_iterm [$new getITerms] {
    if {[$new_iterm isInputSignal]} {
      $new_iterm connect $net
    } elseif {[$new_iterm isOutputSignal]} {
      $new_iterm connect $new_net
    }
  }
  return [list [$new getName] [$net getName] [$new_net getName]]
}

# a cell becomes its faster twin (RVT to LVT, LVT to SLVT), with the same outline and pins
proc make_faster {block instance} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "route_eco: the patch names $instance, which the database lacks"
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {_R$} $name]} {
    set twin_name [regsub {_R$} $name {_L}]
  } elseif {[regexp {_L$} $name]} {
    set twin_name [regsub {_L$} $name {_SL}]
  } else {
    set twin_name $name
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin_name eq $name || $twin eq "NULL"} {
    error "route_eco: $instance ([$master getName]) has no faster twin"
  }
  $inst swapMaster $twin
  puts "route_eco: $instance [$master getName] to $twin_name"
}

if {![llength $hit] && ![llength $others] && !$patched} {
  file copy -force $::env(FLOW_INPUT) $::env(FLOW_BUILD)/route_eco.odb
  file copy -force [file rootname $::env(FLOW_INPUT)].def $::env(FLOW_BUILD)/route_eco.def
  puts "route_eco: the routed database is kept as it is"
} else {
  set route_options [list -droute_end_iter $droute_end_iter]
  if {[llength $others] || $patched} {
    puts "route_eco: before the patch, setup wns [sta::worst_slack -max] hold wns [sta::worst_slack -min]"
    global_route -start_incremental
    set nets {}
    if {[llength $others]} {
      set nets [window_nets $block [violation_windows $before_report $block $route_eco_margin]]
      puts "route_eco: [llength $nets] nets of $route_eco_pins pins or fewer span a window of $route_eco_margin um\
        around a violation, routed again globally and in detail"
    }
    if {[llength $hit]} {
      set nets [concat $nets $group]
    }
    if {[llength $route_eco_hold]} {
      # Only the new buffers may move: every other cell is locked while the legalizer runs.
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      set buffers {}
      foreach entry $route_eco_hold {
        lassign $entry instance pin buffer
        set changed [insert_hold_buffer $block $instance $pin $buffer]
        lappend buffers [$block findInst [lindex $changed 0]]
        set nets [concat $nets [lrange $changed 1 end]]
        puts "route_eco: hold buffer $buffer ahead of $instance/$pin"
      }
      global_connect
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      foreach inst $buffers {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "route_eco: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
          }
        }
        lassign [$inst getLocation] x y
        puts "route_eco: [$inst getName] at [expr {$x / double([$block getDbUnitsPerMicron])}]\
          [expr {$y / double([$block getDbUnitsPerMicron])}]"
      }
    }
    destroy_wires $block [lsort -unique $nets]
    global_route -end_incremental
    # A twin has the same outline and pins, so its nets keep their wires: swapped inside the incremental session,
    # they would be routed again.
    foreach instance $route_eco_faster {
      make_faster $block $instance
    }
    if {$patched} {
      estimate_parasitics -global_routing
      puts "route_eco: after the patch, on global routes, setup wns [sta::worst_slack -max] hold wns\
        [sta::worst_slack -min]"
    }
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
