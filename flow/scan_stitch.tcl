# Scan chains stitched by location after the first global placement

source $::env(FLOW_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return none }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [lsearch -exact {A CLK} [[$input getMTerm] getName]] >= 0} { set next $input }
    }
    if {$next eq "NULL"} { return none }
    set net [$next getNet]
  }
  return none
}

# scan flops with their place and clock
set flops_file $::env(FLOW_BUILD)/scan_stitch.flops
set out [open $flops_file w]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  puts $out "[$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_root [$inst findITerm CLK]]"
}
close $out

set chains_file $::env(FLOW_BUILD)/scan_stitch.chains.tcl
puts [exec $::env(PYTHON) $::env(FLOW_ROOT)/flow/scan_stitch.py $flops_file $::env(FLOW_SETTINGS) $chains_file]
source $chains_file

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# chain links, QN of each flop into SI of the next
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain [lsort -integer [array names scan_chain]] {
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $scan_chain($chain) {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # scan_out gets a net and buffer of its own, in place of the RTL's constant
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan_stitch: chain $chain, [llength $scan_chain($chain)] flops"
}

global_connect

# every endpoint timed and every register clocked, now that the SI pins are driven
set setup_report $::env(FLOW_BUILD)/scan_stitch.setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set findings [regexp -all -line {^Warning} [read [set handle [open $setup_report]]]]
close $handle
if {$findings > 0} {
  puts "scan_stitch: the constraint check warns $findings times, see $setup_report"
  if {$check_setup_fatal} {
    error "scan_stitch: unconstrained endpoints or unclocked registers"
  }
}

save_stage scan_stitch
