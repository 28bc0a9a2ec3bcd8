# Scan flop swap by odb edits

source $::env(FLOW_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable port net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive; any other flop stops the stage unless exempt
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
    continue
  }
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [$inst getName]]} { set exempt 1 }
  }
  if {$exempt} {
    continue
  }
  set twin NULL
  if {[regexp {^DFF([HL])QN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}${drive}${suffix}]
  }
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing] > 0} {
  error "scan_swap: [llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}
puts "scan_swap: $swapped flops swapped"

global_connect
save_stage scan_swap
