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
proc report_stage_timing {stage mode report_dir} {
  set summary $report_dir/${stage}_timing_$mode.rpt
  set setup_wns [sta::worst_slack -max]
  set hold_wns [sta::worst_slack -min]
  set setup_tns [sta::total_negative_slack -max]
  set hold_tns [sta::total_negative_slack -min]
  set channel [open $summary w]
  puts $channel "mode $mode corner slow"
  puts $channel "setup_wns_ns [format %.3f $setup_wns]"
  puts $channel "setup_tns_ns [format %.3f $setup_tns]"
  puts $channel "hold_wns_ns [format %.3f $hold_wns]"
  puts $channel "hold_tns_ns [format %.3f $hold_tns]"
  close $channel
  puts "timing: $stage $mode setup WNS [format %.3f $setup_wns] TNS [format %.3f $setup_tns], hold WNS [format %.3f $hold_wns]"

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
