# Threshold recovery on the routed database
# Each super-low threshold cell off the clock tree becomes its low threshold twin where the worst path through
# it keeps vt_recover_floor of setup slack at SS and its net's slew stays within vt_recover_max_slew, taking the
# cells with the most slack first. The twins have the same outline and pins, so no wire changes. Slower cells only
# add hold slack.

set db [ord::get_db]
set recover_candidates {}
foreach inst [$block getInsts] {
  if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    lappend recover_candidates [list [output_slack $inst] $inst]
  }
}

set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $recover_candidates] {
  lassign $candidate slack inst
  if {$slack < $vt_recover_floor} {
    break
  }
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  set slowest 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $slowest} {
          set slowest $slew
        }
      }
    }
  }
  if {[output_slack $inst] < $vt_recover_floor || $slowest > $vt_recover_max_slew} {
    $inst swapMaster $master
  } else {
    incr recovered
  }
}
puts "vt_recover: $recovered of [llength $recover_candidates] super-low threshold cells off the clock tree made low\
  threshold, setup wns [sta::worst_slack -max], hold wns [sta::worst_slack -min]"
