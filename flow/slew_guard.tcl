# Slew guard on the routed database
# The router's own timer read the slew at the far load of a long branched net of the b0 top as 285 ps, where
# sign-off's open timer read 333 ps against its limit of 320 (rebuffer329/A, release 1.0). So the open timer reads
# the level at SS on this stage's own extraction (slew_check.tcl), and each cell that drives a net with a pin over
# guard_slew_limit becomes its faster twin (RVT to LVT, LVT to SLVT), with the same outline and pins, so no wire
# changes. A swap is taken back where it leaves the worst setup or hold slack of the level, or the hold slack of
# the cell itself, under guard_slack_floor and lower than before. Up to guard_rounds rounds; the pins still over
# at the end are listed in the log.

set guard_dir $::env(FLOW_BUILD)/slew_guard
file mkdir $guard_dir
set guard_spef $guard_dir/routed.spef
# The technology LEF gives the cuts no resistance, so extraction leaves the vias' resistance out, which sign-off
# counts. They take the values of the platform's RC settings here (given there in kilohms).
set rc_settings [open $platform_dir/setRC.tcl]
set cut_layers 0
foreach line [split [read $rc_settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "slew_guard: the RC settings name $via, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cut_layers
  }
}
close $rc_settings
if {$cut_layers == 0} {
  error "slew_guard: no via resistance in $platform_dir/setRC.tcl"
}
extract_parasitics -ext_model_file $rules
write_spef $guard_spef
read_spef $guard_spef

# one reading of the open timer, as a list of lines
proc guard_read {round} {
  set def $::guard_dir/round$round.def
  set result $::guard_dir/round$round.txt
  write_def $def
  set inputs [open $::guard_dir/round$round.inputs.tcl w]
  puts $inputs [list set libs $::corner_libs(ss)]
  puts $inputs [list set lefs $::lef_files]
  puts $inputs [list set def $def]
  puts $inputs [list set spef $::guard_spef]
  puts $inputs [list set sdc $::env(FLOW_SDC)]
  puts $inputs [list set slew_limit $::guard_slew_limit]
  puts $inputs [list set result $result]
  close $inputs
  file delete $result
  set ::env(SLEW_GUARD_INPUTS) $::guard_dir/round$round.inputs.tcl
  if {[catch {exec $::env(FLOW_STA_TOOL) -exit -no_init -no_splash -threads $::flow_threads \
      $::env(FLOW_ROOT)/flow/slew_check.tcl > $::guard_dir/round$round.log 2>@1} message]} {
    error "slew_guard: the open timer stopped in round $round ($::guard_dir/round$round.log): $message"
  }
  set file [open $result]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    error "slew_guard: $result has no end line"
  }
  return [lrange $lines 0 end-1]
}

set guard_swaps 0
set guard_kept 0
for {set round 1} {$round <= $guard_rounds} {incr round} {
  set found [guard_read $round]
  puts "slew_guard: round $round, [llength $found] pins over $guard_slew_limit ps"
  set drivers {}
  foreach line $found {
    lassign $line kind pin slew driver
    if {$kind ne "slew"} {
      error "slew_guard: can't read '$line'"
    }
    puts "slew_guard:   $pin $slew ps, driven by [expr {$driver eq {} ? {a port} : $driver}]"
    if {$driver ne "" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  set swapped 0
  foreach name $drivers {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "slew_guard: $name is not in the database"
    }
    set master [$inst getMaster]
    set twin_name [regsub {_L$} [regsub {_R$} [$master getName] {_L}] {_SL}]
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin_name eq [$master getName] || [string match *_SL [$master getName]] || $twin eq "NULL"} {
      puts "slew_guard:   $name ([$master getName]) has no faster twin"
      continue
    }
    set before [list [sta::worst_slack -max] [sta::worst_slack -min] [output_slack $inst min]]
    $inst swapMaster $twin
    set after [list [sta::worst_slack -max] [sta::worst_slack -min] [output_slack $inst min]]
    set worse 0
    foreach was $before now $after {
      if {$now < $guard_slack_floor && $now < $was} {
        set worse 1
      }
    }
    if {$worse} {
      $inst swapMaster $master
      incr guard_kept
      puts "slew_guard:   $name kept as [$master getName]: setup, hold and own hold slack would go from $before to $after"
    } else {
      incr swapped
      puts "slew_guard:   $name [$master getName] to [$twin getName]"
    }
  }
  incr guard_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
if {$round > $guard_rounds} {
  set found [guard_read $round]
}
puts "slew_guard: $guard_swaps cells made faster, $guard_kept kept for slack, [llength $found] pins over\
  $guard_slew_limit ps at the end, setup wns [sta::worst_slack -max], hold wns [sta::worst_slack -min]"
