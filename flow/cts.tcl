# Clock tree, scan enable tree, and setup and hold repair on the placement

source $::env(FLOW_ROOT)/flow/load_corners.tcl
set block [ord::get_db_block]

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $cts_layer_min-$route_layer_max
set_dont_use $place_dont_use
estimate_parasitics -placement

# scan enable tree
# Scan enable is under case analysis in functional mode, and repair leaves such ports alone unless told.
repair_design -case_ports

# port buffers, kept through the repairs
set_opt_config -keep_port_buffers 1
buffer_ports

# bank clock gates, in the partition
# Each bank is clocked through its own sleep gate, which the tree builder balances with the bank behind it as one
# sink. The gate is placed at the bank's clock pin first: left where synthesis logic pulls it, in the north band,
# its long wire gave the bank a clock pin slew of 400 ps. Taking the banks off the tree instead, as is usual for
# macros, left them 190 ps behind the registers.
if {[info exists bank_clock_pin]} {
  set dbu [$block getDbUnitsPerMicron]
  set gate_offset [expr {round(($fp_macro_halo + 1.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [[$inst findITerm $bank_clock_pin] getBBox]
    set gate [[[[$inst findITerm $bank_clock_pin] getNet] getFirstOutput] getInst]
    set bank [$inst getBBox]
    if {[$pin xMin] < ([$bank xMin] + [$bank xMax]) / 2} {
      set x [expr {[$bank xMin] - $gate_offset - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$bank xMax] + $gate_offset}]
    }
    $gate setLocation $x [$pin yMin]
  }
  detailed_placement
}

# At the top the partitions' views carry their insertion delay (max_clock_tree_path), and the builder counts it at
# their clk pins, so the top registers are balanced against the partitions' own registers.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -max_sink_slew $cts_max_sink_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# partition balance
# The builder reaches the partitions' clk pins in three stages and their own trees then take 300 to 400 ps at SS
# (their views' clock tree paths), while the top's registers hang ten stages deep. It leaves those registers
# 80 to 90 ps ahead of the partitions' at SS and about 20 ps ahead at FF. The gap shrinks faster than the
# tree from SS to FF, so no delay closes it at both corners. Delay cells go in ahead of each branch that holds
# top registers and no partition, until the gaps at SS and FF are nearest equal and opposite. They are legalized
# with the stage's repairs: legalizing them here, right after the port buffers, pushed P1's read data buffers
# 60 um along the crowded south strip and missed timing by 359 ps.
if {[info exists cts_partition_balance] && $cts_partition_balance} {
  # the partitions' insertion delay from their views, each corner's tables read once
  proc clock_tree_tables {corner} {
    set file [open $::env(FLOW_PARTITION_VIEWS)/${::fp_partition}_$corner.lib]
    set text [read $file]
    close $file
    set tables {}
    foreach kind {min max} {
      regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"" \
        $text -> template values
      regexp "lu_table_template\\($template\\)\\s*.\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"" \
        $text -> index
      lappend tables [list [split $index ,] [split $values ,]]
    }
    return $tables
  }
  set clock_tree_tables [dict create ss [clock_tree_tables ss] ff [clock_tree_tables ff]]

  proc clock_tree_path {corner slew} {
    set middle 0
    foreach table [dict get $::clock_tree_tables $corner] {
      lassign $table index values
      set delay [lindex $values end]
      for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
          set y0 [lindex $values [expr {$i - 1}]]
          set y1 [lindex $values $i]
          set delay [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
          break
        }
      }
      set middle [expr {$middle + $delay / 2.0}]
    }
    return $middle
  }

  # the constraints' derates, which the timer puts on the views' insertion delay too
  set sdc_file [open $::env(FLOW_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  regexp -line {^set_timing_derate -early ([0-9.]+)$} $sdc_text -> derate_early
  regexp -line {^set_timing_derate -late ([0-9.]+)$} $sdc_text -> derate_late

  # registers and partitions below a clock net, and the nets that branch off to registers alone
  proc clock_sinks {net} {
    set registers {}
    set partitions {}
    set branches {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          lassign [clock_sinks [$output getNet]] below_registers below_partitions below_branches
          lappend registers {*}$below_registers
          lappend partitions {*}$below_partitions
          if {[llength $below_partitions] == 0} {
            lappend branches $iterm
          } else {
            lappend branches {*}$below_branches
          }
        }
      } elseif {[$master getName] eq $::fp_partition} {
        lappend partitions $iterm
      } elseif {![$master isBlock]} {
        lappend registers $iterm
      }
    }
    return [list $registers $partitions $branches]
  }

  proc mean_arrival {iterms property} {
    set sum 0.0
    foreach iterm $iterms {
      set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]}]
    }
    return [expr {$sum / [llength $iterms]}]
  }

  # top registers against the partitions' registers, late at SS and early at FF, with the derates of the SDC
  proc partition_gaps {registers partitions} {
    set partition_ss 0.0
    set partition_ff 0.0
    foreach iterm $partitions {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set partition_ss [expr {$partition_ss + [get_property $pin arrival_max_rise] \
        + $::derate_late * [clock_tree_path ss [get_property $pin slew_max_rise]]}]
      set partition_ff [expr {$partition_ff + [get_property $pin arrival_min_rise] \
        + $::derate_early * [clock_tree_path ff [get_property $pin slew_min_rise]]}]
    }
    set count [llength $partitions]
    return [list [expr {[mean_arrival $registers arrival_max_rise] - $partition_ss / $count}] \
      [expr {[mean_arrival $registers arrival_min_rise] - $partition_ff / $count}]]
  }

  lassign [clock_sinks [[$block findBTerm clk] getNet]] balance_registers balance_partitions balance_branches
  estimate_parasitics -placement
  lassign [partition_gaps $balance_registers $balance_partitions] gap_ss gap_ff
  puts "cts: top registers against the partitions' at SS [format %.1f $gap_ss] ps, at FF [format %.1f $gap_ff] ps,\
    [llength $balance_branches] branches without a partition"
  set delay_count 0
  while {$gap_ss + $gap_ff < 0 && $delay_count < $cts_balance_cells_max} {
    incr delay_count
    foreach branch $balance_branches {
      set load [$branch getInst]
      insert_buffer -buffer_cell $cts_balance_cell -load_pins [get_pins [$load getName]/[[$branch getMTerm] getName]] \
        -buffer_name clkbalance_${delay_count} -net_name clknet_balance_${delay_count}
      [$branch getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
    lassign [partition_gaps $balance_registers $balance_partitions] next_ss next_ff
    puts "cts: $delay_count delay cells, at SS [format %.1f $next_ss] ps, at FF [format %.1f $next_ff] ps"
    if {abs($next_ss + $next_ff) > abs($gap_ss + $gap_ff)} {
      foreach branch $balance_branches {
        set buffer [[[$branch getNet] getFirstOutput] getInst]
        set input_net [[$buffer findITerm A] getNet]
        set output_net [$branch getNet]
        $branch disconnect
        $branch connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
      }
      incr delay_count -1
      break
    }
    set gap_ss $next_ss
    set gap_ff $next_ff
  }
  puts "cts: partition balance with $delay_count delay cells on each branch"
}

# scan chains in clock tree order
# The chains were stitched by location before the tree existed, so three links in four joined flops on different
# leaf nets. Such a link shares little clock path, the 5% derates on the rest cost about 25 ps of hold at FF,
# and the chains took 60% of the hold buffers. Each chain keeps its flops, walked leaf by leaf in the order of the
# tree and by nearest neighbour within a leaf, so that most links share a leaf buffer. The stitch stage's chain
# plan still gives each chain's flops and length, which is all that the scan shift test reads from it.
if {[info exists scan_reorder] && $scan_reorder} {
  source $::env(FLOW_BUILD)/scan_stitch.chains.tcl

  proc point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc tree_leaves {net} {
    set leaves {}
    set children {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend children [list {*}[point $inst] [$output getNet]]
          }
        }
      }
    }
    if {$sinks > 0} { lappend leaves $net }
    foreach child [lsort -real -index 0 [lsort -real -index 1 $children]] {
      lappend leaves {*}[tree_leaves [lindex $child 2]]
    }
    return $leaves
  }

  set rank 0
  foreach leaf [tree_leaves [[$block findBTerm clk] getNet]] {
    set leaf_rank([$leaf getName]) [incr rank]
  }

  set freed {}
  foreach chain [lsort -integer [array names scan_chain]] {
    set members {}
    foreach name $scan_chain($chain) {
      set inst [$block findInst $name]
      lappend members [list $leaf_rank([[[$inst findITerm CLK] getNet] getName]) $inst]
    }
    set head [[lindex $members 0 1] findITerm SI]
    set head_net [$head getNet]

    # leaf by leaf, nearest neighbour inside each
    set order {}
    set last [point [lindex $members 0 1]]
    foreach member [lsort -integer -index 0 $members] {
      lappend by_leaf([lindex $member 0]) [lindex $member 1]
    }
    foreach leaf [lsort -integer [array names by_leaf]] {
      set left $by_leaf($leaf)
      while {[llength $left] > 0} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [point [lindex $left $i]] x y
          set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
          if {$distance < $best_distance} { set best $i; set best_distance $distance }
        }
        set next [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $next
        set last [point $next]
      }
    }
    array unset by_leaf

    # links, QN of each flop into SI of the next
    set previous_net $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      if {$old_net ne "NULL" && $old_net ne $previous_net} {
        $si disconnect
        lappend freed $old_net
      }
      if {[$si getNet] eq "NULL"} { $si connect $previous_net }
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$inst getName]_QN"] }
      set previous_net [$qn getNet]
    }
    set tail [[$block findInst scan_out_buffer_$chain] findITerm A]
    if {[$tail getNet] ne $previous_net} {
      lappend freed [$tail getNet]
      $tail disconnect
      $tail connect $previous_net
    }
  }

  # buffers that fed only the old links
  while {[llength $freed] > 0} {
    set net [lindex $freed 0]
    set freed [lrange $freed 1 end]
    set loads [llength [$net getBTerms]]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { continue }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend freed [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  set links 0
  set shared 0
  foreach chain [lsort -integer [array names scan_chain]] {
    foreach name $scan_chain($chain) {
      set inst [$block findInst $name]
      set driver NULL
      foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || ![string match SDF* [[$driver getMaster] getName]]} { continue }
      incr links
      if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr shared }
    }
  }
  puts "cts: scan chains in tree order, $shared of $links links within one leaf net"
}

# timing with the tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
foreach pin [get_pins -hierarchical $cts_report_pins] {
  puts "cts: [get_full_name $pin] arrival [get_property $pin arrival_max_rise]"
}
report_clock_skew
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_shift_hold cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
