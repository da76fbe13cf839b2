# Timing and layout reports

# Group paths by class: ports, macros and register to register
proc group_path_classes {} {
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend macro_pins [get_cells [$inst getName]]
    }
  }
  group_path -name in2out -from [all_inputs] -to [all_outputs]
  group_path -name in2reg -from [all_inputs]
  group_path -name reg2out -to [all_outputs]
  if {[llength $macro_pins] > 0} {
    group_path -name from_macro -from $macro_pins
    group_path -name to_macro -to $macro_pins
  }
}

# Write slack, totals and the worst paths of each class
proc report_stage_timing {stage mode report_dir {corner slow}} {
  set summary $report_dir/${stage}_timing_$mode.rpt
  if {$corner ne "slow"} {
    set summary $report_dir/${stage}_timing_${mode}_$corner.rpt
  }
  set setup_wns [sta::worst_slack -max]
  set hold_wns [sta::worst_slack -min]
  set setup_tns [sta::total_negative_slack -max]
  set hold_tns [sta::total_negative_slack -min]
  set channel [open $summary w]
  puts $channel "mode $mode corner $corner"
  puts $channel "setup_wns_ns [format %.3f $setup_wns]"
  puts $channel "setup_tns_ns [format %.3f $setup_tns]"
  puts $channel "hold_wns_ns [format %.3f $hold_wns]"
  puts $channel "hold_tns_ns [format %.3f $hold_tns]"
  close $channel
  puts "timing: $stage $mode $corner setup WNS [format %.3f $setup_wns] TNS [format %.3f $setup_tns], hold WNS [format %.3f $hold_wns]"

  group_path_classes
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $summary
  report_checks -path_delay min -group_path_count 1 -digits 3 >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
}

# Write the placed layout's facts for the floorplan check
# Lines: core, utilization, macro, pin, grid layers per supply, the closest
# cell to each macro, and the scan chains as stitched.
proc report_layout_facts {path floorplan_report chain_report} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set channel [open $path w]
  puts $channel "design [$block getName]"
  set die [$block getDieArea]
  puts $channel "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  puts $channel "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"

  # Utilization at the floorplan and now
  set floorplan [open $floorplan_report]
  foreach line [split [read $floorplan] "\n"] {
    if {[lindex $line 0] eq "utilization_pct"} {
      puts $channel "utilization_start_pct [lindex $line 1]"
    }
  }
  close $floorplan
  set counts [count_cells]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  puts $channel "utilization_placed_pct [format %.2f [expr {100.0 * ([dict get $counts area] + [dict get $counts macro_area]) / $core_area}]]"

  # Macros and the nearest standard cell to each
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend macros [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $channel "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
    }
  }
  foreach entry $macros {
    lassign $entry macro x0 y0 x1 y1
    set nearest 1e12
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
      set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
      set nearest [expr {min($nearest, max($dx, $dy))}]
    }
    puts $channel "keepout [$macro getName] [format %.3f [expr {$nearest / $dbu}]]"
  }

  # Pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $channel "supply_pin [$bterm getName] [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $channel "pin [$bterm getName] [[$box getTechLayer] getName] $x $y"
      }
    }
  }

  # Hit pins of the hardened blocks
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || [$inst getITerms] eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match hit_* $name] && [$iterm getNet] ne "NULL"} {
        set box [$iterm getBBox]
        puts $channel "block_pin [$inst getName] $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
      }
    }
  }

  # Grid layers per supply net
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set layers [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    puts $channel "grid [$net getName] [lsort [dict keys $layers]]"
  }

  # Routing layers as set for signals
  puts $channel "signal_layers $::signal_layers"

  # Scan chains
  if {$chain_report ne "" && [file exists $chain_report]} {
    set chains [open $chain_report]
    puts -nonewline $channel [read $chains]
    close $chains
  }
  close $channel
}

# Append the global router's overflow to a report
# The congestion report lists each overflowing edge; an empty one means none.
proc report_congestion {summary} {
  set count 0
  set path [file dirname $summary]/3_place_congestion.rpt
  if {[file exists $path]} {
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  set channel [open $summary a]
  puts $channel "congested_gcell_edges $count"
  close $channel
  puts "congestion: $count congested global-routing edges"
}

# Cells at a port net's far side, buffers passed through
proc port_cells {net direction} {
  set found {}
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    set next ""
    foreach pin [get_pins -of_objects $net -filter "direction == $direction"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        set other [expr {$direction eq "input" ? "X" : "A"}]
        set next [get_nets -of_objects [get_pins [get_full_name $cell]/$other]]
        if {$direction eq "input"} {
          lappend found {*}[port_cells $next input]
          set next ""
        }
      } else {
        lappend found [get_full_name $cell]
      }
    }
    if {$direction eq "input"} {
      break
    }
    set net $next
  }
  return $found
}

# Write each register's and macro's clock latency from its clock port
# Lines: latency CLOCK PIN NS for every clock pin, port_register PIN for the
# registers behind the level's ports, and a summary per clock. The latency is
# midway between early and late arrival, as the port budgets take it.
proc report_clock_latencies {path corner macro_masters} {
  set channel [open $path w]
  puts $channel "corner $corner"
  set port_cells [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach port $inputs {
    foreach cell [port_cells [get_nets [get_full_name $port]] input] {
      dict set port_cells $cell 1
    }
  }
  foreach port $outputs {
    foreach cell [port_cells [get_nets [get_full_name $port]] output] {
      dict set port_cells $cell 1
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    set start [expr {([get_property $port arrival_max_rise] + [get_property $port arrival_min_rise]) / 2.0}]
    set register_latencies {}
    set macro_latencies {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $start}]
      puts $channel "latency $clock_name [get_full_name $pin] [format %.4f $latency]"
      if {[get_property $cell ref_name] in $macro_masters} {
        lappend macro_latencies $latency
        lappend macro_pins [get_full_name $pin]
        continue
      }
      lappend register_latencies $latency
      if {[dict exists $port_cells [get_full_name $cell]]} {
        puts $channel "port_register [get_full_name $pin]"
      }
    }
    if {[llength $register_latencies] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
    set low [tcl::mathfunc::min {*}$register_latencies]
    set high [tcl::mathfunc::max {*}$register_latencies]
    puts $channel "registers $clock_name [llength $register_latencies]"
    puts $channel "insertion_mean_ns $clock_name [format %.4f $mean]"
    puts $channel "insertion_min_ns $clock_name [format %.4f $low]"
    puts $channel "insertion_max_ns $clock_name [format %.4f $high]"
    puts $channel "skew_ns $clock_name [format %.4f [expr {$high - $low}]]"
    puts "clock: $clock_name [llength $register_latencies] registers, insertion [format %.3f $mean] ns (min [format %.3f $low], max [format %.3f $high])"
    foreach pin $macro_pins latency $macro_latencies {
      puts $channel "macro_offset_ns $clock_name $pin [format %.4f [expr {$mean - $latency}]]"
    }
    if {[llength $macro_latencies] > 0} {
      puts "clock: $clock_name macros [llength $macro_latencies], offset from the registers' mean [format %.3f [expr {$mean - [tcl::mathfunc::max {*}$macro_latencies]}]] to [format %.3f [expr {$mean - [tcl::mathfunc::min {*}$macro_latencies]}]] ns"
    }
  }
  close $channel
}
