# Clock tree figures of a level

set level $::env(LEVEL)
set misses 0

# Judge one figure and print it
proc figure {name value unit target pass} {
  global level misses
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr misses
  }
  puts [format "clock_report: %s %-44s %24s %-3s %-22s %s" $level $name $value $unit $target $verdict]
}

# Print a figure that has no target of its own
proc note {name value unit} {
  global level
  puts [format "clock_report: %s %-44s %24s %s" $level $name $value $unit]
}

# Return the mean, minimum and maximum of a list
proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {[catch {
  source flow/lib/common.tcl
  source flow/$level/setup.tcl
  set_thread_count 3

  # Targets of the clock plan, in ns
  # The insertion delay has no tolerance of its own; its mean is held to the
  # schedule's 150 ps, like every scheduled clock pin.
  set tolerance 0.15
  set offset_min 0.8
  set offset_max 1.0
  set hold_share_max 8.0
  if {$level eq "toa_partition"} {
    set latency_target 2.7
    set skew_max 0.6
  } else {
    set latency_target 5.1
    set skew_max 0.8
  }

  # Load the clock-tree or final database at the slow corner with propagated clocks
  set database build/$level/6_final.odb
  if {![file exists $database]} {
    set database build/$level/4_cts.odb
  }
  if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
  }
  if {![file exists $database]} {
    error "no database $database"
  }
  puts "clock_report: $level from $database, slow corner, mode func"
  set ::clock_tree_built 1
  load_stage $database slow $sdc_func
  if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "clock_report: applying $::env(EDIT)"
    source $::env(EDIT)
  }
  set_propagated_clock [all_clocks]

  # Extract routed wires with the kit flow's rules; estimate placed ones
  if {[file tail $database] eq "6_final.odb" && [info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
    source flow/lib/extract.tcl
    annotate_extracted $::env(RCX_RULES) build/$level/reports/clock_report.spef
    puts "clock_report: parasitics extracted with $::env(RCX_RULES)"
  } else {
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from placement"
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]

  # Collect the clock arrival of every register by clock
  set arrivals [dict create]
  set all_arrivals {}
  # Leave out the scheduled macros and the hardened blocks, judged below
  set apart [concat $macros [dict keys $blocks]]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $apart} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [get_name $clocks] $arrival
    lappend all_arrivals $arrival
    set register_arrival([get_full_name [get_cells -of_objects $pin]]) $arrival
    set register_clock([get_full_name [get_cells -of_objects $pin]]) [get_name $clocks]
  }
  if {[llength $all_arrivals] == 0} {
    error "no registers"
  }

  # Report insertion delay and skew of the registers, which take no offset
  dict for {clock values} $arrivals {
    lassign [spread $values] mean low high
    set text [format "%.3f (%.3f..%.3f)" $mean $low $high]
    figure "insertion_delay_$clock" $text ns "$latency_target +-$tolerance mean" [expr {abs($mean - $latency_target) <= $tolerance}]
    figure "skew_$clock" [format %.3f [expr {$high - $low}]] ns "at most $skew_max" [expr {$high - $low <= $skew_max}]
  }
  lassign [spread $all_arrivals] mean low high
  figure skew_both_trees [format %.3f [expr {$high - $low}]] ns "at most $skew_max" [expr {$high - $low <= $skew_max}]

  # Report each macro clock pin of bank_early against the registers' mean
  set macro_pins 0
  foreach master $macros {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "name =~ *_CLK"] {
      if {[string match *BIST* [get_name $pin]]} {
        continue
      }
      set early [expr {$mean - [get_property $pin arrival_max_rise]}]
      figure "bank_early [get_full_name $pin]" [format %.3f $early] "ns" "early $offset_min..$offset_max" \
        [expr {$early >= $offset_min && $early <= $offset_max}]
      incr macro_pins
    }
  }
  if {$macro_pins == 0} {
    error "no macro clock pins of $macros"
  }

  # Hold port registers to no offset: within the schedule's tolerance of the mean
  # One path to each endpoint from the inputs, and to each output from its
  # register, finds them; the register is the first on the path's pins.
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk_|rst_|scan_|test_mode)} [get_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set port_registers {}
  foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_cells -of_objects [$path_end pin]]]
    lappend port_registers $name
    set register_port($name) [get_full_name [lindex [[$path_end path] pins] end]]
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {![$pin is_top_level_port]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists register_arrival($name)]} {
          lappend port_registers $name
          set register_port($name) [get_full_name [$path_end pin]]
          break
        }
      }
    }
  }
  set offsets {}
  set named {}
  foreach name [lsort -unique $port_registers] {
    if {[info exists register_arrival($name)]} {
      lappend offsets [expr {abs($register_arrival($name) - $mean)}]
      lappend named [list $name [expr {$register_arrival($name) - $mean}]]
    }
  }
  if {[llength $offsets] == 0} {
    error "no port registers found"
  }
  set worst [tcl::mathfunc::max {*}$offsets]
  foreach entry [lrange [lsort -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 1]) < abs([lindex $b 1]) ? -1 : abs([lindex $a 1]) > abs([lindex $b 1]) ? 1 : 0}
  }}} $named] 0 9] {
    note "port register [lindex $entry 0]" [format %+.3f [lindex $entry 1]] ns
  }
  figure "port_register_offset ([llength $offsets] regs)" [format %.3f $worst] ns "at most $tolerance" [expr {$worst <= $tolerance}]

  # Hold every leaf net's sinks near its buffer
  # A leaf net is a clock net that clocks a register. Its sinks are the
  # registers, the far-sink buffers of the clock stage and the buffers that
  # clock one register alone, such as a port register's delay buffers, whose
  # wire from the leaf buffer is the one to bound. Branches to further tree
  # buffers are not.
  proc clocks_one_register {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate|clkbuf)} $master]} {
      return 0
    }
    # A far-sink buffer of the clock stage counts as its registers' own
    if {[string match clock_split_* [$inst getName]]} {
      return 1
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    set sinks [lmap sink [[$output getNet] getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    return [expr {[llength $sinks] == 1 && [clocks_one_register [[lindex $sinks 0] getInst]]}]
  }
  proc leaf_reach_of {net} {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set reach 0.0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [clocks_one_register [$sink getInst]]} {
        lassign [[$sink getInst] getLocation] x y
        set reach [expr {max($reach, (abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu))}]
      }
    }
    return [list [[$driver getInst] getName] $reach]
  }
  set leaf_nets [dict create]
  set tree_nets [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![info exists register_arrival($name)]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set register_inst($name) [$iterm getInst]
    set net [$iterm getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      error "no tree buffer drives [get_full_name $pin]"
    }
    if {![dict exists $leaf_nets [$net getName]]} {
      dict set leaf_nets [$net getName] [leaf_reach_of $net]
    }

    # Find the tree's own leaf net above the buffers that clock this register alone
    set tree_net $net
    while {1} {
      set inst [[$tree_net getFirstOutput] getInst]
      if {![clocks_one_register $inst] || [$inst findITerm A] eq "NULL"} {
        break
      }
      set above [[$inst findITerm A] getNet]
      if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} {
        break
      }
      set tree_net $above
    }
    if {![dict exists $tree_nets [$tree_net getName]]} {
      dict set tree_nets [$tree_net getName] [leaf_reach_of $tree_net]
    }
    set leaf_of($name) [$tree_net getName]
    lassign [[[$tree_net getFirstOutput] getInst] getLocation] driver_x driver_y
    lassign [$register_inst($name) getLocation] x y
    set leaf_distance($name) [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  }
  proc worst_nets {nets} {
    set entries {}
    dict for {net entry} $nets {
      lappend entries [list $net {*}$entry]
    }
    return [lsort -real -decreasing -index 2 $entries]
  }
  set far_nets [worst_nets $leaf_nets]
  foreach entry [lrange $far_nets 0 4] {
    note "leaf net [lindex $entry 0] from [lindex $entry 1]" [format %.1f [lindex $entry 2]] um
  }
  set leaf_reach [lindex $far_nets 0 2]
  figure "leaf_reach ([dict size $leaf_nets] leaf nets)" [format %.1f $leaf_reach] um "at most $clock_leaf_reach" \
    [expr {$leaf_reach <= $clock_leaf_reach}]

  # Hold the port registers' tree leaf nets to the same reach
  # Above a far sink's own buffer the tree's leaf net can span the die: in
  # R30 throttle_mask[66] hung 1.6 mm from its tree's leaf buffer. Other
  # registers' such nets are counted, not judged.
  set port_reach 0.0
  set port_nets [dict create]
  foreach name [lsort -unique $port_registers] {
    if {[info exists leaf_of($name)]} {
      dict set port_nets $leaf_of($name) [dict get $tree_nets $leaf_of($name)]
      set port_reach [expr {max($port_reach, [lindex [dict get $tree_nets $leaf_of($name)] 1])}]
    }
  }
  set over 0
  dict for {net entry} $tree_nets {
    if {[lindex $entry 1] > $clock_leaf_reach} {
      incr over
    }
  }
  set far_tree [lindex [worst_nets $tree_nets] 0]
  note "tree leaf nets over $clock_leaf_reach um, any register ([lindex $far_tree 0] longest)" "$over, [format %.1f [lindex $far_tree 2]]" um
  figure "port_leaf_reach ([dict size $port_nets] tree leaf nets)" [format %.1f $port_reach] um "at most $clock_leaf_reach" \
    [expr {$port_reach <= $clock_leaf_reach}]

  # Write one row for each port register, where asked
  if {[info exists ::env(PORT_TABLE)] && $::env(PORT_TABLE) ne ""} {
    set channel [open $::env(PORT_TABLE) w]
    puts $channel "register,clock,port,register_x_um,register_y_um,pin_x_um,pin_y_um,leaf_buffer,leaf_net,leaf_distance_um,leaf_net_reach_um,arrival_vs_mean_ns"
    foreach name [lsort -unique $port_registers] {
      if {![info exists register_arrival($name)]} {
        continue
      }
      lassign [$register_inst($name) getLocation] x y
      set port $register_port($name)
      set bterm [[ord::get_db_block] findBTerm $port]
      if {$bterm eq "NULL"} {
        error "no port $port"
      }
      set box [$bterm getBBox]
      set leaf_net $leaf_of($name)
      lassign [dict get $tree_nets $leaf_net] leaf_buffer distance
      puts $channel [join [list $name $register_clock($name) $port \
        [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] \
        [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        $leaf_buffer $leaf_net [format %.1f $leaf_distance($name)] [format %.1f $distance] [format %+.3f [expr {$register_arrival($name) - $mean}]]] ,]
    }
    close $channel
    puts "clock_report: port register table in $::env(PORT_TABLE)"
  }

  # Report the partitions' clock pins, which every copy must see alike
  if {$level eq "toa_top"} {
    set pin_arrivals {}
    foreach partition $partitions {
      foreach pin [get_pins $partition/clk_*] {
        set arrival [get_property $pin arrival_max_rise]
        note "arrival [get_full_name $pin]" [format %.3f $arrival] ns
        lappend pin_arrivals $arrival
      }
    }
    lassign [spread $pin_arrivals] pin_mean pin_low pin_high
    figure partition_pin_spread [format %.3f [expr {$pin_high - $pin_low}]] ns "at most $tolerance" \
      [expr {$pin_high - $pin_low <= $tolerance}]
  }

  # Report hold buffer area as a share of standard-cell area
  # Hold repair names every buffer it adds hold<N>, and the ECO's hold mending
  # its delay cells eco_hold_<round>_<N>. Every hold step of the flow lists the
  # cells it added, and each cell of the database must be named as a hold
  # cell exactly when a list holds it.
  set counts [count_cells]
  set listed [dict create]
  set lists [glob -nocomplain build/$level/reports/*_hold.cells]
  if {[llength $lists] == 0} {
    error "no hold cell lists in build/$level/reports"
  }
  foreach list $lists {
    set channel [open $list]
    foreach name [split [read $channel] \n] {
      if {$name ne ""} {
        dict set listed $name 1
      }
    }
    close $channel
  }
  set hold_area 0.0
  set hold_cells 0
  set eco_hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set named [expr {[string match hold* $name] || [string match eco_hold_* $name]}]
    if {$named != [dict exists $listed $name]} {
      error "$name is [expr {$named ? "named as a hold cell but in no hold list" : "in a hold list but not named as a hold cell"}]"
    }
    if {$named} {
      set master [$inst getMaster]
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr hold_cells
      if {[string match eco_hold_* $name]} {
        incr eco_hold_cells
      }
    }
  }
  set cell_area [dict get $counts area]

  # Hold the count to the clock-tree stage's own, which lists every cell new after hold repair
  set hold_report build/$level/reports/4_cts_hold.rpt
  if {[file tail $database] eq "4_cts.odb" && [file exists $hold_report]} {
    set channel [open $hold_report]
    regexp -line {^hold_cells (\d+)$} [read $channel] -> flow_cells
    close $channel
    if {![info exists flow_cells] || $flow_cells != $hold_cells} {
      error "$hold_cells hold cells, but $hold_report lists [expr {[info exists flow_cells] ? $flow_cells : "none"}]"
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  figure "hold_buffer_area ($hold_cells cells)" [format "%.2f" $share] % "at most $hold_share_max" [expr {$share <= $hold_share_max}]
  note eco_hold_cells $eco_hold_cells cells
  note hold_buffer_area_um2 [format %.1f $hold_area] um2
  note standard_cell_area_um2 [format %.1f $cell_area] um2

  # Report utilization, cells and macros over the core
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {$cell_area + [dict get $counts macro_area]}]
  note utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]] %
} error]} {
  puts "clock_report: $level cannot run: $error"
  exit 2
}

if {$misses > 0} {
  puts "clock_report: $level FAIL, $misses figures miss their targets"
  exit 1
}
puts "clock_report: $level PASS"
exit 0
