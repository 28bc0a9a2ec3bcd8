# The slew guard's reading in the open timer that sign-off uses, at SS in the functional mode. Inputs come from
# the file named by SLEW_GUARD_INPUTS: libs, lefs, def, spef, sdc, result and slew_limit in ps.
# The result holds one line a pin over slew_limit, "slew PIN SLEW DRIVER" with the cell that drives its net (empty
# for a port), and a last line "end". A report line that can't be read, or a pin that can't be found, stops the run.

source $::env(SLEW_GUARD_INPUTS)
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver [get_full_name [get_cells -of_objects $other]]
      }
    }
  }
  return $driver
}

set out [open $result w]

set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000000 -no_line_splits
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)\s*$} $line -> name limit_read slew slack]} {
    error "slew_check: can't read the line '$line'"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew_check: $name is not a pin of the level"
  }
  puts $out [list slew $name $slew [driver_of $pin]]
}

puts $out end
close $out
