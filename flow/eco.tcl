# Timing repair on the routed database, as an engineering change: trim the
# clock chains and repair on extracted wires at both corners, move only new
# and resized cells, destroy the wires of every net whose pins changed or
# moved, and route those nets again while the others keep their wires

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/extract.tcl
source flow/$::env(LEVEL)/setup.tcl
stage_threads 8

# Hold margin beyond the constraints' hold uncertainty on extracted wires
# At 0.03 ns the top kept 3 ps of hold miss at sign-off.
set eco_hold_margin 0.05

set ::clock_tree_built 1
# One round: the routed database, or the last round's, in; this round's out
# A round runs in shift mode first, where it mends hold alone, and then in
# func mode on the shift pass's output.
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set eco_input $::env(ECO_INPUT)
set eco_tag 5_3_eco_$::env(ECO_ROUND)[expr {$eco_mode eq "shift" ? "_shift" : ""}]
set eco_output $out_dir/$eco_tag.odb
# Shift hold takes a smaller margin, since every scan path near zero would
# otherwise take a delay cell
if {$eco_mode eq "shift"} {
  set eco_hold_margin 0.02
}
load_stage $eco_input {slow fast} [expr {$eco_mode eq "shift" ? $sdc_shift : $sdc_func}]
proc mark {step} {
  puts "route: [clock format [clock seconds] -format %T] $step"
}

# Annotate both corners from the input's extraction, which a session of its
# own wrote (flow/spef.tcl): extraction here would drop the router's patches
# from the wires that this round keeps
rename_instance_named_nets
read_corner_spefs $::env(ECO_SPEF)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "timing: $eco_tag before, both corners: setup WNS [format %.3f $setup_before], hold WNS [format %.3f $hold_before]"
# The slack of this round's input and output, for the choice among rounds
proc eco_write_slack {path setup hold} {
  set channel [open $path w]
  puts $channel [format "%.4f %.4f" $setup $hold]
  close $channel
}
eco_write_slack $out_dir/${eco_tag}_before.slack $setup_before $hold_before

# A shift pass that finds nothing to repair leaves the database as it is. A
# func round always runs its clock and electrical steps: R17's partition
# round found timing met and left the clock chains untrimmed (clk_core at
# 2.486 ns against 2.7).
if {$eco_mode eq "shift" && $setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "timing: $eco_tag clean, nothing to repair"
  # The input as it was
  file copy -force $eco_input $eco_output
  eco_write_slack $out_dir/${eco_tag}_after.slack $setup_before $hold_before
  set channel [open $out_dir/$eco_tag.clean w]
  close $channel
  exit 0
}

# Record every cell's master and place, then trim the clocks and repair
mark "repair"
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Each signal net's pins, to find the nets whose pins change
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins_before [$net getName] [eco_net_pins $net]
  }
}

# The global route stage's layer adjustments, and the global routes that
# follow the edits below
apply_grt_layer_adjustments
global_route -start_incremental -allow_congestion
# Take a buffer out, its loads going to its input net, and return that net's name
proc eco_remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

# Clock trim: the chains of the trees were grown on the placement estimate
# Mean late arrival of a set of clock pins from the clock's port
proc eco_mean_latency {clock pins} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set start [get_property $port arrival_max_rise]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] - $start}]
}

# Take chain buffers out of, or add them to, the chain whose buffers are
# named PREFIX_N, until the mean arrival at PINS lies within TOLERANCE of
# TARGET. Buffers come out from the chain's upstream end, each taking its own
# delay with it; new buffers go in at the downstream end, or in front of
# ANCHOR where the chain has no buffer. Returns the change in buffers.
proc eco_trim_chain {clock prefix pins target tolerance cell {anchor ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}_(5_3_eco_\\d+_)?\\d+\$" [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  # Order the chain from upstream: each buffer's input is driven from outside
  # the chain or by the buffer before it
  set chain {}
  dict for {name inst} $members {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} {
      set next $inst
      while {$next ne ""} {
        lappend chain $next
        set following ""
        foreach iterm [[[$next findITerm X] getNet] getITerms] {
          if {[$iterm isInputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
            set following [$iterm getInst]
          }
        }
        set next $following
      }
    }
  }
  if {[llength $chain] != [dict size $members]} {
    error "eco_trim_chain: the buffers named ${prefix}_N form no single chain"
  }
  set mean [eco_mean_latency $clock $pins]
  set delays {}
  foreach inst $chain {
    lappend delays [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
  }
  set change 0
  set estimate $mean
  if {$mean > $target + $tolerance} {
    # Out: the buffer whose delay brings the mean nearest the target, each
    # buffer's loads going to its input net, while that brings it nearer. A
    # chain's buffers carry from 0.1 to 0.4 ns each, and the one at its root
    # the most, which a window of twice the tolerance never fits.
    set remaining [lmap inst $chain delay $delays {list $inst $delay}]
    while {$estimate > $target + $tolerance && [llength $remaining] > 0} {
      set best -1
      set best_error [expr {abs($estimate - $target)}]
      foreach entry $remaining index [lsearch -all $remaining *] {
        set error [expr {abs($estimate - [lindex $entry 1] - $target)}]
        if {$error < $best_error} {
          set best $index
          set best_error $error
        }
      }
      if {$best < 0} {
        break
      }
      lassign [lindex $remaining $best] inst delay
      set remaining [lreplace $remaining $best $best]
      lappend ::eco_trimmed_nets [eco_remove_buffer $inst]
      set estimate [expr {$estimate - $delay}]
      incr change -1
    }
  } elseif {$mean < $target - $tolerance} {
    # In: new buffers beside the chain's last buffer, or the anchor, each
    # counted at a chain buffer's delay into another at the slow corner; a
    # chain's own delays include the load of the tree below it
    set step 0.1
    if {[llength $chain] > 0} {
      set end_inst [lindex $chain end]
    } else {
      if {$anchor eq ""} {
        error "eco_trim_chain: no buffers named ${prefix}_N and no anchor"
      }
      # The tool may have appended a number to the anchor's name
      set end_inst NULL
      foreach inst [$block getInsts] {
        if {[regexp "^${anchor}\\d*\$" [$inst getName]]} {
          set end_inst $inst
        }
      }
      if {$end_inst eq "NULL"} {
        error "eco_trim_chain: no anchor $anchor"
      }
    }
    set count [expr {int(round(($target - $mean) / $step))}]
    lassign [$end_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set in_net [[$end_inst findITerm A] getNet]
      lappend ::eco_trimmed_nets [$in_net getName]
      insert_buffer -net [$in_net getName] -load_pins [get_pins [$end_inst getName]/A] -buffer_cell $cell \
        -buffer_name ${prefix}_${::eco_tag}_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set estimate [expr {$estimate + $step}]
      incr change
    }
  }
  puts "timing: eco clock $prefix: [llength $pins] pins of $clock at [format %.3f $mean] ns against [format %.3f $target], chain of [llength $chain], change $change, estimate [format %.3f $estimate] ns"
  return $change
}

# Resize clock buffers, one at a time, while that lowers a cost
# A chain buffer moves a clock by about 0.1 ns, which leaves up to 50 ps
# between pins that should match. Sizing a buffer moves it by 5 to 40 ps on
# the wires as routed, and adds no net. Each round tries every candidate at
# every size of SIZES and keeps the one change that lowers COST (a command
# that returns ns) most, by at least 2 ps; MOVES rounds at most. Returns the
# count of changes kept.
proc eco_size_search {label candidates sizes cost moves} {
  set kept 0
  set current [uplevel #0 $cost]
  set start $current
  for {set round 0} {$round < $moves} {incr round} {
    set best_cost [expr {$current - 0.002}]
    set best {}
    foreach name $candidates {
      set cell_object [get_cells $name]
      set master [get_property $cell_object ref_name]
      foreach size $sizes {
        if {$size eq $master} {
          continue
        }
        replace_cell $cell_object [lindex [get_lib_cells */$size] 0]
        set value [uplevel #0 $cost]
        replace_cell $cell_object [lindex [get_lib_cells */$master] 0]
        if {$value < $best_cost} {
          set best_cost $value
          set best [list $name $master $size]
        }
      }
    }
    if {[llength $best] == 0} {
      break
    }
    lassign $best name master size
    replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
    set current [uplevel #0 $cost]
    puts "timing: eco clock $label: $name from $master to $size, cost [format %.3f $current] ns"
    incr kept
  }
  puts "timing: eco clock $label: cost [format %.3f $start] to [format %.3f $current] ns, $kept buffers resized"
  return $kept
}

# Trim the clocks, repair setup by sizing alone, and hold, in func mode
# On extracted wires the repairer has no parasitics for the nets that it
# makes (EST-0027), so the buffers that repair_design and setup buffering
# added were sized for no wire; routed, they took the partition from -0.31
# to -0.95 ns. The shift pass leaves clocks and setup alone: its misses are
# the scan inputs' and the output ports' hold, mended below.
# Delay each port register that the tree clocks early toward the mean of the
# registers, with chain buffers in front of its clock pin, and return their
# count. The specification's clock plan allows no offset at a port register;
# the trees' wires clocked some by up to 0.22 ns early (R16), and a later
# one is brought back by its tree's chain.
proc eco_port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk_|rst_|scan_|test_mode)} [get_name $port]]} {
      continue
    }
    lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
  }
  set port_registers [dict create]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set cell_object [get_cells -of_objects [$path_end pin]]
    dict set port_registers [get_full_name $cell_object] $cell_object
  }
  foreach path_end [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        set cell_object [get_cells -of_objects $pin]
        dict set port_registers [get_full_name $cell_object] $cell_object
        break
      }
    }
  }
  return $port_registers
}

# Mean late arrival at the registers of CLOCKS, banks and partitions left out
proc eco_register_mean {clocks} {
  set arrivals {}
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match RM_IHPSG13_* $master] && $master ne "toa_partition"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Return the clock pin of a flop among the port registers, or an empty string
proc eco_port_clock_pin {cell_object} {
  # Flops alone: a clock gate at a port's path start carries its whole
  # branch, and R17's top delayed 64 uplink registers with its gate
  if {![regexp {^sg13g2_s?df} [get_property $cell_object ref_name]]} {
    return ""
  }
  set clock_pin {}
  foreach pin [get_pins -of_objects $cell_object -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_pin $pin
    }
  }
  if {[llength $clock_pin] != 1} {
    return ""
  }
  return $clock_pin
}

# Bring each port register that the tree clocks late toward the mean by
# sizing up the clock buffers above it, nearest first, and return the count
# kept. A far sink's buffer hangs on a long wire from its parent (the
# partition, R19: link 0's input registers 0.20 ns late, behind a parent
# buffer with 339 fF of load). A size is kept only where it brings the
# register at least 5 ps earlier, since the wires stay as routed.
proc eco_advance_late_port_registers {clocks tolerance} {
  set port_registers [eco_port_registers]
  set mean [eco_register_mean $clocks]
  set resized 0
  dict for {name cell_object} $port_registers {
    set clock_pin [eco_port_clock_pin $cell_object]
    if {$clock_pin eq ""} {
      continue
    }
    # First take out the delay buffers that an earlier round put in front of
    # it, each while that brings it nearer the mean: R24's first round delayed
    # the top's uplink_data registers by two, and after the second round's
    # fanout split they sat 0.391 ns late
    while {1} {
      set late [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
      set iterm [sta::sta_to_db_pin $clock_pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$late <= $tolerance || $driver eq "NULL" || ![string match clock_port_delay_* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      set inst_name [$inst getName]
      set delay [expr {[get_property [get_pins $inst_name/X] arrival_max_rise] - [get_property [get_pins $inst_name/A] arrival_max_rise]}]
      if {abs($late - $delay) >= $late} {
        break
      }
      lappend ::eco_trimmed_nets [eco_remove_buffer $inst]
      puts "timing: eco clock late port register $name [format %.3f $late] ns late: $inst_name taken out, [format %.3f $delay] ns"
      incr resized
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set driver [[$iterm getNet] getFirstOutput]
    for {set level 0} {$level < 3 && $driver ne "NULL"} {incr level} {
      set late [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
      if {$late <= $tolerance} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
        break
      }
      set cell_object [get_cells [$inst getName]]
      set bigger sg13g2_buf_[expr {$size * 2}]
      replace_cell $cell_object [lindex [get_lib_cells */$bigger] 0]
      set gain [expr {$late - ([get_property $clock_pin arrival_max_rise] - $mean)}]
      if {$gain < 0.005} {
        replace_cell $cell_object [lindex [get_lib_cells */$master] 0]
      } else {
        puts "timing: eco clock late port register $name [format %.3f $late] ns late: [$inst getName] to $bigger, [format %.3f $gain] ns earlier"
        incr resized
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  puts "timing: eco clock late port registers: $resized clock buffers sized up or taken out"
  return $resized
}

proc eco_delay_early_port_registers {clocks tolerance cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers [eco_port_registers]
  set mean [eco_register_mean $clocks]
  set step 0.1
  set added 0
  dict for {name cell_object} $port_registers {
    set clock_pin [eco_port_clock_pin $cell_object]
    if {$clock_pin eq ""} {
      continue
    }
    set early [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
    if {$early <= $tolerance} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set count [expr {int(round($early / $step))}]
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [$iterm getNet]
      lappend ::eco_trimmed_nets [$net getName]
      insert_buffer -net [$net getName] -load_pins $clock_pin -buffer_cell $cell \
        -buffer_name clock_port_delay_${::eco_tag}_$added -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr added
    }
    puts "timing: eco clock port register $name [format %.3f $early] ns early, $count buffers"
  }
  puts "timing: eco clock port registers: [dict size $port_registers], mean [format %.3f $mean] ns, $added buffers"
  return $added
}

# Give each driver of a pin over its slew or capacitance limit the next
# stronger cell of its kind, and return their count. Routed, the partition
# kept one capture register at 301 fF against 300 (R16); buffers made here
# would have no parasitics, so the drivers are sized alone.
proc eco_upsize_overloaded_drivers {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $pin] != 1} {
        continue
      }
    }
    set cell_object [get_cells -of_objects $pin]
    dict set drivers [get_full_name $cell_object] $cell_object
  }
  set resized 0
  dict for {name cell_object} $drivers {
    set master [get_property $cell_object ref_name]
    if {![regexp {^(sg13g2_.*)_(\d+)$} $master -> base size]} {
      puts "timing: eco electrical: $name ($master) has no stronger kind"
      continue
    }
    foreach stronger {2 4 8 16} {
      if {$stronger > $size && [llength [get_lib_cells -quiet */${base}_$stronger]] > 0} {
        replace_cell $cell_object [lindex [get_lib_cells */${base}_$stronger] 0]
        puts "timing: eco electrical: $name from $master to ${base}_$stronger"
        incr resized
        break
      }
    }
  }
  puts "timing: eco electrical: [dict size $drivers] drivers over a limit, $resized sized up"
  return $resized
}

# Size up the weak drivers of slow transitions on the failing setup paths
# and return their count. Routed, a cell of the smallest size can meet a long
# wire that the estimates placed nearer (the top, R16: an a221oi_1 into
# 82 fF took 1.4 ns), and sizing for slack alone left it.
proc eco_upsize_weak_drivers {slew_limit} {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $slew_limit} {
        set cell_object [get_cells -of_objects $pin]
        dict set drivers [get_full_name $cell_object] $cell_object
      }
    }
  }
  set resized 0
  dict for {name cell_object} $drivers {
    set master [get_property $cell_object ref_name]
    if {![regexp {^(sg13g2_.*)_(1|2)$} $master -> base size]} {
      continue
    }
    foreach stronger {2 4} {
      if {$stronger > $size && [llength [get_lib_cells -quiet */${base}_$stronger]] > 0} {
        replace_cell $cell_object [lindex [get_lib_cells */${base}_$stronger] 0]
        puts "timing: eco weak driver: $name from $master to ${base}_$stronger"
        incr resized
        break
      }
    }
  }
  puts "timing: eco weak drivers: $resized sized up"
  return $resized
}

# Buffer each macro output whose routed load comes within 15% of its
# limit, since the sign-off extraction reads more than the flow's (R17: a
# bank's B_DOUT[1] at 65.9 fF against 64, where the flow read 59.1). The
# buffer stands at the pin and drives the pin's old net, so the loads keep
# their net. The limit is tightened for the whole design while the list is
# read, and the macros' own limit binds again afterwards.
proc eco_buffer_macro_outputs {limit master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set_max_capacitance $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_capacitance -violators -digits 4
  }
  set_max_capacitance 10.0 [current_design]
  set buffered 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> name load]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $master eco_macro_${::eco_tag}_$buffered]
    set out [odb::dbNet_create $block eco_macro_net_${::eco_tag}_$buffered]
    if {$cell eq "NULL" || $out eq "NULL"} {
      error "eco_buffer_macro_outputs: eco_macro_${::eco_tag}_$buffered exists already"
    }
    $iterm disconnect
    $iterm connect $out
    [$cell findITerm A] connect $out
    [$cell findITerm X] connect $net
    set box [$iterm getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    puts "timing: eco macro output $name at [format %.1f [expr {$load * 1000.0}]] fF: buffer eco_macro_${::eco_tag}_$buffered"
    incr buffered
  }
  puts "timing: eco macro outputs: $buffered buffered"
  return $buffered
}

# Clock buffers over the kit's fanout limit of 8: the tree builder's upper
# levels under some clock gates drive 16 buffers (the top's sign-off, fanout
# at every corner), and a far-sink buffer on a leaf's input net can take it
# to 9 (the partition, R17). A twin of each such buffer, on the same input
# net, takes the eastern half of its loads and stands at their centre.
proc eco_split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= $limit} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "eco_split_clock_fanout: [$net getName] drives a port"
    }
    set loads [lsort -integer -index 1 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set name [$inst getName]_twin_$::eco_tag
    # A buffer split once in the round and loaded again takes a second twin
    set suffix 0
    while {[$block findInst $name] ne "NULL"} {
      set name [$inst getName]_twin_${::eco_tag}_[incr suffix]
    }
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_out]
    if {$twin eq "NULL" || $twin_net eq "NULL"} {
      error "eco_split_clock_fanout: $name exists already"
    }
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set x_sum 0
    set y_sum 0
    foreach load $moved {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $twin_net
      incr x_sum $x
      incr y_sum $y
    }
    $twin setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $twin setPlacementStatus PLACED
    puts "timing: eco clock fanout: [$inst getName] drove [llength $loads], twin $name takes [llength $moved]"
    incr split
  }
  puts "timing: eco clock fanout: $split buffers split"
}

set eco_trimmed_nets {}
set eco_hold_names {}
if {$eco_mode eq "func"} {
  if {[file exists flow/$::env(LEVEL)/eco_clock.tcl]} {
    source flow/$::env(LEVEL)/eco_clock.tcl
  }
  eco_upsize_weak_drivers 0.8
  repair_timing -setup -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
  set names_before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set names_before_hold [$inst getName] 1
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach inst [$block getInsts] {
    if {![dict exists $names_before_hold [$inst getName]]} {
      lappend eco_hold_names [$inst getName]
    }
  }
  eco_upsize_overloaded_drivers
  eco_buffer_macro_outputs 0.0544 sg13g2_buf_4
}

# Mend the hold misses that repair leaves (RSZ-0064) with a delay cell in
# front of each endpoint, where its setup slack allows. The endpoints are
# listed first and then edited in the database alone: insert_buffer on a net
# with read-back parasitics stopped the timer.
proc eco_hold_mend {margin master_name setup_reserve first} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set ends {}
  # Path ends go stale once the timer runs again: take their pins first
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [$path_end pin]
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    # An output port ends a path too
    if {[llength [get_ports -quiet $name]] == 1} {
      set term [$block findBTerm $name]
    } else {
      set term [sta::sta_to_db_pin $pin]
    }
    lappend ends [list $name $term [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  set mended 0
  foreach end $ends {
    set index [expr {$first + $mended}]
    lassign $end name iterm hold setup
    if {$setup < $setup_reserve} {
      puts "timing: eco hold at $name left: hold [format %.3f $hold], setup [format %.3f $setup] ns"
      continue
    }
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block $master eco_hold_${::eco_tag}_$index]
    set out [odb::dbNet_create $block eco_hold_net_${::eco_tag}_$index]
    if {$cell eq "NULL" || $out eq "NULL"} {
      error "eco_hold_mend: eco_hold_${::eco_tag}_$index exists already"
    }
    if {[string match *dbBTerm* $iterm]} {
      # A port keeps its net, whose name is the port's: the driver and the
      # other loads move to the new net. Moved instead, the port left its
      # name on the driver's net, and the netlist looped the output (R17's
      # top, 29 outputs of throttle_mask).
      foreach other [$net getITerms] {
        $other disconnect
        $other connect $out
      }
      [$cell findITerm A] connect $out
      [$cell findITerm X] connect $net
    } else {
      $iterm disconnect
      $iterm connect $out
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $out
    }
    set box [$iterm getBBox]
    set core [$block getCoreArea]
    $cell setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
      [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $cell setPlacementStatus PLACED
    puts "timing: eco hold at $name: hold [format %.3f $hold], setup [format %.3f $setup] ns, delay cell eco_hold_${::eco_tag}_$index"
    lappend ::eco_hold_names eco_hold_${::eco_tag}_$index
    incr mended
  }
  puts "timing: eco hold mending added $mended delay cells"
  return $mended
}
# Three rounds at most, the timer updated between them
# The setup reserve is the delay cell's own slow delay into one pin, 0.25 to
# 0.29 ns for input transitions up to 0.17 ns (the kit's Liberty), with
# 0.06 ns to spare. At 0.5 ns it left the partition's scan_in[0] path to its
# first link register 0.113 ns short of hold with 0.446 ns of setup, through
# four rounds (R33).
set eco_hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set added [eco_hold_mend $eco_hold_margin sg13g2_dlygate4sd1_1 0.35 $eco_hold_cells]
  incr eco_hold_cells $added
  if {$added == 0} {
    break
  }
}

# List the round's hold cells for the clock report's count
set channel [open $out_dir/reports/${eco_tag}_hold.cells w]
puts $channel [join $eco_hold_names \n]
close $channel
puts "timing: $eco_tag added [llength $eco_hold_names] hold cells"

# Move only new, resized and moved cells
# A resized clock buffer keeps the FIRM status that the tree stage gave it,
# under which the legalizer leaves it where it overlaps its neighbours: R25's
# first partition round stopped so (DPL-0033) after sizing the bank chain.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      && [$inst getPlacementStatus] in {FIRM LOCKED}} {
    $inst setPlacementStatus PLACED
  }
}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
# Where the new cells find no room among the locked ones (at the top, 54 of
# 194 hold buffers beside the partitions' pins), free first the unchanged
# cells near each new, resized or moved cell, then every cell
proc eco_free_near {block before kept radius} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($radius * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lassign [$inst getLocation] x y
      lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
  }
  set freed 0
  foreach inst $kept {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  return $freed
}
if {[catch {detailed_placement} message]} {
  set freed [eco_free_near $block $before $kept 25]
  puts "eco: legalization with the unchanged cells locked failed ($message); $freed cells within 25 um of a new or resized cell free"
  if {[catch {detailed_placement} message]} {
    puts "eco: legalization failed again ($message); every cell free"
    foreach inst $kept {
      $inst setPlacementStatus PLACED
    }
    detailed_placement
  }
}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Count the new, resized and moved cells, and destroy the wires of every net
# whose pins changed or that reaches such a cell; the other nets keep theirs
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now || [string match sg13g2_fill_* [lindex $now 0]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [eco_net_pins $net]} {
    dict set touched $name 1
  }
}
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "timing: $eco_tag changed $changed cells; routing [dict size $touched] nets again ($destroyed had wires)"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/${eco_tag}_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route the open nets, and repair their antennas
mark "detailed route"
detailed_route -output_drc $out_dir/reports/${eco_tag}_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out_dir/reports/${eco_tag}_antennas.rpt]
  mark "antenna check $round: $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out_dir/reports/${eco_tag}_drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/reports/${eco_tag}_antennas.rpt
check_placement -verbose
check_supply_pins

# Write the database before extraction, which drops the router's patches
# (the minimum-area patches on Metal2 to Metal4) from the database in memory
set eco_drvs [detailed_route_num_drvs]
puts "route: $eco_tag leaves $eco_drvs routing violations"
write_db $eco_output
annotate_extracted $::env(RCX_RULES) $out_dir/${eco_tag}_after.spef
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts "timing: $eco_tag after, both corners: setup WNS [format %.3f $setup_after], hold WNS [format %.3f $hold_after]"
# A round whose routes break the rules is no candidate among the rounds
if {$eco_drvs > 0} {
  puts "timing: $eco_tag not a candidate: $eco_drvs routing violations"
  eco_write_slack $out_dir/${eco_tag}_after.slack -1000.0 -1000.0
} else {
  eco_write_slack $out_dir/${eco_tag}_after.slack $setup_after $hold_after
}
mark "done"
