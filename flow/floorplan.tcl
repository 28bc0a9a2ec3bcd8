# Floorplan: outline, macros and pins from the netlist's facts

source $::env(FLOW_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set facts_file $::env(FLOW_BUILD)/floorplan.facts
set facts [open $facts_file w]
puts $facts "design $design"

# standard cells, macros and hierarchy areas
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
array set master_count {}
array set unit_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs }
    }
    puts $facts "macro {[$inst getName]} [$master getName] [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $inputs"
    continue
  }
  incr master_count([$master getName])
  # flattened logic keeps its module in the names of registers only
  if {![regexp {^([^./]+)[./]} [$inst getName] -> unit]} { continue }
  if {![info exists unit_area($unit)]} { set unit_area($unit) 0.0 }
  set unit_area($unit) [expr {$unit_area($unit) + [master_area $master]}]
}
foreach unit [array names unit_area] {
  puts $facts "unit {$unit} $unit_area($unit)"
}

# cells in use with the areas of their scan twins
foreach name [array names master_count] {
  set twin [[ord::get_db] findMaster [regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2}]]
  set twin_area [expr {$twin eq "NULL" ? 0.0 : [master_area $twin]}]
  puts $facts "master $name $master_count($name) [master_area [[ord::get_db] findMaster $name]] $twin_area"
}

# ports, with the block pins they meet
foreach bterm [$block getBTerms] {
  puts $facts "port {[$bterm getName]} [$bterm getIoType]"
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { continue }
    set box [[$iterm getMTerm] getBBox]
    puts $facts "peer {[$bterm getName]} {[[$iterm getInst] getName]} [[$iterm getMTerm] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
}
close $facts

# outline, macro places and pins
set plan_file $::env(FLOW_BUILD)/floorplan.plan.tcl
puts [exec $::env(PYTHON) $::env(FLOW_ROOT)/flow/floorplan.py $facts_file $::env(FLOW_SETTINGS) $plan_file \
  $::env(FLOW_ROOT)/flow/settings/outline.tcl]
source $plan_file

report_design_area
save_stage floorplan
