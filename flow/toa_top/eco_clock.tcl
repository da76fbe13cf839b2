# Clock trim of the routed top, on extracted wires
# The chains were grown on the placement estimate. In turn, for each clock:
# the shared chain takes the partitions' clock pins to the block's insertion
# delay less the routed partition's own; the register chain takes the top's
# registers to the insertion delay; the bank chain takes the pool banks to
# bank_offset before the midpoint of the top registers' mean and the block's
# (eco_bank_target below).
#
# A chain buffer taken out or put in changes nets that have no extracted
# wires in this round, and the figures read after it are estimates: R25's
# second round took a clk_link register chain buffer out on an estimate of
# 5.121 ns, which extracted read 5.289. So the first round trims whole
# buffers at the chains' own tolerances. A later round first sizes the
# chains' buffers, which keeps every wire as routed, and trims whole buffers
# only where a chain still misses by more than the clock plan's 0.15 ns.
#
# A third round leaves the chains, taps and trees as the second round left
# them and times the port registers alone, on the extracted wires of every
# clock net above them. In R29's second round the chain sizing moved the
# clk_link registers' mean from 5.097 ns in the session to 5.216 ns
# extracted, and the port registers timed against the session's figure
# ended up to 0.254 ns late (throttle_mask[30]).

set eco_round $::env(ECO_ROUND)
set port_round [expr {$eco_round >= 3}]

# Each net's connections as the round found them, to tell which nets the
# clock edits below change
proc eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set signatures [$net getName] \
      [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $signatures
}
set clock_signatures [eco_net_signatures]
# Whether the chain, tap and tree edits changed a net, from the connections
# before them and before the port register steps: nets that the port
# register steps make or change carry one register's own delay buffers
proc eco_net_changed {net} {
  set name [$net getName]
  if {![dict exists $::port_step_signatures $name]} {
    return 0
  }
  if {![dict exists $::clock_signatures $name]} {
    return 1
  }
  return [expr {[dict get $::port_step_signatures $name] ne [dict get $::clock_signatures $name]}]
}

# Whether any net on the clock path above a clock pin changed in this round
# The walk goes up through buffers, inverters and delay cells by A, clock
# gates by CLK and clock multiplexers by both data inputs, to a port.
proc eco_clock_path_changed {pin} {
  set pending [list [[sta::sta_to_db_pin $pin] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[eco_net_changed $net]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
      set inputs {A}
    } elseif {[regexp {lgcp} $master]} {
      set inputs {CLK}
    } elseif {[regexp {^sg13g2_mux2} $master]} {
      set inputs {A0 A1}
    } else {
      continue
    }
    foreach input $inputs {
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

set latency_report build/toa_partition/reports/6_final_latency_slow.rpt
set channel [open $latency_report]
set text [read $channel]
close $channel
set inner {}
foreach clock {clk_core clk_link} {
  if {![regexp -line "^insertion_mean_ns $clock (\\S+)\$" $text -> value]} {
    error "eco_clock: no insertion_mean_ns of $clock in $latency_report"
  }
  lappend inner $value
  set partition_inner($clock) $value
  if {![regexp -line "^registers $clock (\\d+)\$" $text -> count] || $count == 0} {
    error "eco_clock: no register count of $clock in $latency_report"
  }
  set partition_registers($clock) $count
}
# The report gives each register's latency midway between its early and
# late arrival, as the port budgets take it; the block's insertion delay,
# like every clock figure of the top and flat timing, is the late arrival.
# With the constraints' derates alike on cells and nets, the late latency is
# the midway one times late / ((early + late) / 2). R26 aimed the partition
# pins at 5.1 ns less the midway 2.559 ns: flat, the partitions' registers
# sat at 5.19 to 5.24 ns and the top's at 5.12, and copy 1's banks came
# 0.790 ns before the block's mean against the schedule's 0.8.
set channel [open $sdc_func]
set sdc_text [read $channel]
close $channel
foreach side {early late} {
  foreach kind {cell net} {
    if {![regexp -line "^set_timing_derate -$side -${kind}_delay (\\S+)\$" $sdc_text -> derate($side/$kind)]} {
      error "eco_clock: no $side $kind derate in $sdc_func"
    }
  }
  if {$derate($side/cell) != $derate($side/net)} {
    error "eco_clock: $sdc_func derates cells and nets apart ($side), and the midway latency does not scale to the late one"
  }
}
set late_scale [expr {2.0 * $derate(late/cell) / ($derate(early/cell) + $derate(late/cell))}]
set partition_target [expr {$clock_insertion - $late_scale * ([lindex $inner 0] + [lindex $inner 1]) / 2.0}]
puts "timing: eco clock partition pin target [format %.3f $partition_target] ns: $clock_insertion less the partition's midway insertion delay times $late_scale"

# The pool banks' offset is judged against two means: the top's own
# registers (the top's clock report) and every register of the block,
# the partitions' too (flat timing). The partitions' clk_core registers
# come earlier than the top's: in R48 the block's mean was 5.022 ns and
# the top's 5.085, and the banks, aimed at the top's mean less
# bank_offset, came 0.864 ns before the top's registers and 0.800 before
# the block's. The bank chain therefore aims at the midpoint of the two
# means less bank_offset, which leaves the same margin to both windows.
# The block's mean is estimated here from the partitions' clock pins as
# this session times them plus the routed partition's own mean insertion
# delay of the clock (midway, times late_scale), one term for each of its
# registers.
proc eco_bank_target {clock top_mean} {
  global partitions partition_inner partition_registers late_scale bank_offset
  set sum [expr {$top_mean * $::top_register_count($clock)}]
  set count $::top_register_count($clock)
  foreach partition $partitions {
    set pin_time [eco_mean_latency $clock [get_pins $partition/$clock]]
    set sum [expr {$sum + $partition_registers($clock) * ($pin_time + $late_scale * $partition_inner($clock))}]
    incr count $partition_registers($clock)
  }
  set block_mean [expr {$sum / $count}]
  set ::bank_block_mean($clock) $block_mean
  return [expr {($top_mean + $block_mean) / 2.0 - $bank_offset}]
}

# Each clock's register and pool bank clock pins of the top, the partitions'
# pins left out, into ::registers(CLOCK) and ::banks(CLOCK)
proc eco_top_clock_pins {clock} {
  set ::registers($clock) {}
  set ::banks($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::pool_master} {
      lappend ::banks($clock) $pin
    } elseif {$master ni [list toa_partition]} {
      lappend ::registers($clock) $pin
    }
  }
}

# The chains' buffers whose names match PATTERN
proc chain_cells {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# 1.0 where a chain buffer's output slew exceeds its cap in ::chain_slew_cap
proc chain_slew_penalty {} {
  dict for {name cap} $::chain_slew_cap {
    if {[get_property [get_pins $name/X] slew_max] > $cap} {
      return 1.0
    }
  }
  return 0.0
}

if {!$port_round} {
  # Clock pins among MEMBERS (pins by name) below a driver pin, through
  # buffers, inverters, delay cells and clock gates
  proc eco_sinks_below {iterm members} {
    set sinks {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $master]} {
        set output [$inst getFirstOutput]
      } elseif {[regexp {lgcp} $master]} {
        set output [$inst findITerm GCLK]
      } else {
        set name [$inst getName]/[[$load getMTerm] getName]
        if {[dict exists $members $name]} {
          lappend sinks [dict get $members $name]
        }
        continue
      }
      if {$output ne "NULL"} {
        set sinks [concat $sinks [eco_sinks_below $output $members]]
      }
    }
    return $sinks
  }

  # Take out chain buffers above, and repeaters below, each register tap of
  # CLOCK whose registers come late against the mean of REGISTERS by more
  # than TOLERANCE, and return the count taken out
  # The clock stage balanced the taps on the placement estimate, and routed
  # some came far later: in R44 the two reset synchronizer stages, below 15
  # chain buffers of their own tap, and link_toggle, at the end of a 1.8 mm
  # leg of 14 repeaters, sat 0.6 ns after the port strip's registers. The
  # chain trim moves every register of a clock alike and cannot mend that.
  # The first buffer of a tap's chain stays, because its delay is mostly the
  # slow edge on the fork's wire, which the next buffer would take over. A leg
  # keeps its last repeater, which drives the leaf net, and loses no two
  # neighbours in one round. A repeater taken out saves a little less than
  # its own delay, since the one before it then drives two spans.
  proc eco_trim_late_taps {clock registers tolerance} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach pin $registers {
      dict set members [get_full_name $pin] $pin
    }
    set mean [eco_mean_latency $clock $registers]
    set removed 0
    foreach tap [$block getInsts] {
      set tap_name [$tap getName]
      if {![regexp "^clock_${clock}_register_tap_\[a-z_\]+\\d*\$" $tap_name]} {
        continue
      }
      set sinks [eco_sinks_below [$tap findITerm X] $members]
      if {[llength $sinks] == 0} {
        continue
      }
      set late [expr {[eco_mean_latency $clock $sinks] - $mean}]
      if {$late <= $tolerance} {
        continue
      }

      # Collect the tap's own chain buffers, from the tap upward
      set candidates {}
      set chain 0
      set driver [[[$tap findITerm A] getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![string match clock_${clock}_tap_delay* [$inst getName]]} {
          break
        }
        set loads 0
        foreach iterm [[$driver getNet] getITerms] {
          incr loads [$iterm isInputSignal]
        }
        if {$loads != 1} {
          break
        }
        set input_net [[$inst findITerm A] getNet]
        set input_loads 0
        foreach iterm [$input_net getITerms] {
          incr input_loads [$iterm isInputSignal]
        }
        incr chain
        if {$input_loads == 1} {
          lappend candidates [list $inst chain 0]
        }
        set driver [$input_net getFirstOutput]
      }

      # Collect the repeaters of each leg from the tap, all but the last
      set legs 0
      foreach load [[[$tap findITerm X] getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match clock_${clock}_tap_leg_* [$inst getName]]} {
          continue
        }
        set leg {}
        while {1} {
          lappend leg $inst
          set next ""
          set loads 0
          foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              incr loads
              set next [$iterm getInst]
            }
          }
          if {$loads != 1 || ![string match clock_${clock}_tap_leg_* [$next getName]]} {
            break
          }
          set inst $next
        }
        incr legs
        for {set position 0} {$position < [llength $leg] - 1} {incr position} {
          lappend candidates [list [lindex $leg $position] leg$legs $position]
        }
      }

      # Take out the buffer whose delay brings the tap's registers nearest
      # the mean, while that brings them nearer
      set delays [dict create]
      foreach entry $candidates {
        set name [[lindex $entry 0] getName]
        dict set delays $name [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      }
      set estimate $late
      set taken {}
      set out {}
      while {$estimate > $tolerance} {
        set best -1
        set best_error [expr {abs($estimate)}]
        foreach entry $candidates index [lsearch -all $candidates *] {
          lassign $entry inst group position
          if {$group ne "chain" && ([lsearch -exact $taken $group/[expr {$position - 1}]] >= 0
              || [lsearch -exact $taken $group/[expr {$position + 1}]] >= 0)} {
            continue
          }
          set error [expr {abs($estimate - [dict get $delays [$inst getName]])}]
          if {$error < $best_error} {
            set best $index
            set best_error $error
          }
        }
        if {$best < 0} {
          break
        }
        lassign [lindex $candidates $best] inst group position
        set candidates [lreplace $candidates $best $best]
        lappend taken $group/$position
        lappend out [$inst getName]
        set estimate [expr {$estimate - [dict get $delays [$inst getName]]}]
      }
      foreach name $out {
        lappend ::eco_trimmed_nets [eco_remove_buffer [$block findInst $name]]
        incr removed
      }
      puts "timing: eco clock tap $tap_name: [llength $sinks] registers of $clock [format %.3f $late] ns after their mean [format %.3f $mean] ns, chain of $chain, $legs legs: [llength $out] buffers out ([join $out {, }]), estimate [format %+.3f $estimate] ns"
    }
    return $removed
  }

  # Trim each clock's chains by whole buffers, each chain to within TOLERANCE
  # of its target or its own tolerance, whichever is wider, and return the
  # count of buffers in or out
  proc eco_trim_chains {tolerance} {
    global partition_pins registers banks partition_target clock_insertion bank_offset clock_chain_cell pool_master partitions
    set changes 0
    foreach clock {clk_core clk_link} {
      eco_top_clock_pins $clock
      incr changes [eco_trim_late_taps $clock $registers($clock) [expr {max(0.075, $tolerance)}]]

      set partition_pins($clock) [get_pins [lmap partition $partitions {string cat $partition/$clock}]]
      incr changes [expr {abs([eco_trim_chain $clock clock_${clock}_shared $partition_pins($clock) \
        $partition_target [expr {max(0.05, $tolerance)}] $clock_chain_cell])}]

      incr changes [expr {abs([eco_trim_chain $clock clock_${clock}_register $registers($clock) \
        $clock_insertion [expr {max(0.075, $tolerance)}] $clock_chain_cell \
        [expr {[llength $banks($clock)] > 0 ? "clock_${clock}_register_tap_all" : "clock_${clock}_late_0"}]])}]
      if {[llength $banks($clock)] > 0} {
        set ::top_register_count($clock) [llength $registers($clock)]
        set register_mean [eco_mean_latency $clock $registers($clock)]
        set bank_target [eco_bank_target $clock $register_mean]
        puts "timing: eco clock $clock banks aimed at [format %.3f $bank_target] ns: midway between the top's registers ([format %.3f $register_mean]) and the block's estimated mean ([format %.3f $::bank_block_mean($clock)]), less $bank_offset"
        incr changes [expr {abs([eco_trim_chain $clock clock_${clock}_bank $banks($clock) \
          $bank_target [expr {max(0.075, $tolerance)}] $clock_chain_cell clock_${clock}_bank_tap])}]
      }
    }
    return $changes
  }
  set chain_changes [eco_trim_chains [expr {$eco_round == 1 ? 0.0 : 1.0e9}]]

  # Size the chains toward their targets where no chain buffer came or went
  # In turn: each clock's shared chain toward the partition pins' time, each
  # clock's later chains and register taps toward the insertion delay at the
  # registers, and the bank chain toward the banks' offset. The registers'
  # mean is read on every 32nd register and kept at the offset that the whole
  # set had from that sample when the search began, since the chains move
  # every register below them alike. A size that takes any chain buffer's
  # output slew over 0.2 ns at the slow corner, or over its own slew before
  # the search where that was more, is refused.
  if {$chain_changes == 0} {
    set chain_cells [chain_cells {^clock_clk_(core|link)_(shared|late|register|bank|tap_delay)_}]
    set chain_slew_cap [dict create]
    foreach name $chain_cells {
      dict set chain_slew_cap $name [expr {max(0.2, [get_property [get_pins $name/X] slew_max])}]
    }
    puts "timing: eco clock chains: [llength $chain_cells] buffers, output slew at most [format %.3f [tcl::mathfunc::max {*}[dict values $chain_slew_cap]]] ns"
    foreach clock {clk_core clk_link} {
      set register_sample($clock) [lmap pin $registers($clock) index [lsearch -all $registers($clock) *] {
        expr {$index % 32 == 0 ? $pin : [continue]}
      }]
      set sample_offset($clock) [expr {[eco_mean_latency $clock $registers($clock)] - [eco_mean_latency $clock $register_sample($clock)]}]
    }
    proc register_mean_estimate {clock} {
      return [expr {[eco_mean_latency $clock $::register_sample($clock)] + $::sample_offset($clock)}]
    }
    proc chain_figures {} {
      set figures {}
      foreach clock {clk_core clk_link} {
        lappend figures "$clock partition pins [format %.3f [eco_mean_latency $clock $::partition_pins($clock)]]"
        lappend figures "registers [format %.3f [eco_mean_latency $clock $::registers($clock)]]"
        if {[llength $::banks($clock)] > 0} {
          lappend figures "banks [format %.3f [eco_mean_latency $clock $::banks($clock)]]"
        }
      }
      return [join $figures ", "]
    }
    puts "timing: eco clock chains before sizing: [chain_figures] ns; targets: partition pins [format %.3f $partition_target], registers $clock_insertion, banks $bank_offset before the midpoint of the top's and the block's means"
    set chain_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    foreach clock {clk_core clk_link} {
      set sizing_clock $clock
      proc shared_error {} {
        set clock $::sizing_clock
        return [expr {abs([eco_mean_latency $clock $::partition_pins($clock)] - $::partition_target) + [chain_slew_penalty]}]
      }
      eco_size_search "$clock shared chain" [chain_cells "^clock_${clock}_shared_"] $chain_sizes shared_error 8
      proc register_error {} {
        set clock $::sizing_clock
        return [expr {abs([register_mean_estimate $clock] - $::clock_insertion) + [chain_slew_penalty]}]
      }
      eco_size_search "$clock registers" [chain_cells "^clock_${clock}_(late|register|tap_delay)_"] $chain_sizes register_error 12
      if {[llength $banks($clock)] > 0} {
        proc bank_error {} {
          set clock $::sizing_clock
          return [expr {abs([eco_mean_latency $clock $::banks($clock)] - [eco_bank_target $clock [register_mean_estimate $clock]]) + [chain_slew_penalty]}]
        }
        eco_size_search "$clock banks" [chain_cells "^clock_${clock}_bank_"] $chain_sizes bank_error 8
      }
    }
    puts "timing: eco clock chains after sizing: [chain_figures] ns"
    if {$eco_round > 1} {
      set chain_changes [eco_trim_chains 0.15]
    }
  } else {
    puts "timing: eco clock chains: $chain_changes whole buffers in or out, no sizing in this round"
  }

  # Bring the eight partition clock pins to one arrival by sizing the H-trees'
  # buffers below their centres
  # Inside the partition both clocks are timed at one arrival at its pins, and
  # its link-to-core register pairs hold with little to spare: in R24 the east
  # half of the clk_core tree, longer as routed, clocked copies 2 and 3 75 to
  # 91 ps after their clk_link pins, flat hold missed by 54 ps on those pairs,
  # and those copies' banks came 0.77 ns early against 0.8. A whole chain
  # buffer moves a pin by 0.1 ns; sizes move it by 5 to 40 ps.
  set balance_pins {}
  set balance_cells {}
  foreach clock {clk_core clk_link} {
    foreach partition $partitions {
      set pin [get_pins $partition/$clock]
      lappend balance_pins $pin
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *_partition_center* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          break
        }
        if {[lsearch -exact $balance_cells [$inst getName]] < 0} {
          lappend balance_cells [$inst getName]
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    }
  }
  proc balance_spread {} {
    set arrivals [lmap pin $::balance_pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  proc balance_figures {} {
    return [join [lmap pin $::balance_pins {format "%s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]}] ", "]
  }
  puts "timing: eco clock partition pins before: [balance_figures]"
  eco_size_search "partition pins" $balance_cells {sg13g2_buf_8 sg13g2_buf_16} balance_spread 24
  puts "timing: eco clock partition pins after: [balance_figures]"
} else {
  puts "timing: eco clock round $eco_round: chains, taps and trees as routed, port registers alone"

  # The pool banks once more, on this round's extracted wires, by sizing the
  # bank chain's buffers alone: sizes keep every wire as routed, and the
  # chain clocks the banks and nothing else. The second round's session
  # figures miss the extracted ones after its own sizes, its partition pin
  # balance and its fanout twins: in R48 it left the banks at 4.198 ns and
  # the partitions' clk_core pins at 2.351 to 2.370 ns, where the final
  # database reads 4.218 and 2.286 to 2.333 ns (late arrival).
  eco_top_clock_pins clk_core
  if {[llength $banks(clk_core)] > 0} {
    set top_register_count(clk_core) [llength $registers(clk_core)]
    set top_register_mean [eco_mean_latency clk_core $registers(clk_core)]
    set bank_aim [eco_bank_target clk_core $top_register_mean]
    set bank_cells [chain_cells {^clock_clk_core_bank_}]
    set chain_slew_cap [dict create]
    foreach name $bank_cells {
      dict set chain_slew_cap $name [expr {max(0.2, [get_property [get_pins $name/X] slew_max])}]
    }
    proc bank_aim_error {} {
      return [expr {abs([eco_mean_latency clk_core $::banks(clk_core)] - $::bank_aim) + [chain_slew_penalty]}]
    }
    puts "timing: eco clock clk_core banks at [format %.3f [eco_mean_latency clk_core $banks(clk_core)]] ns, aimed at [format %.3f $bank_aim]: top registers [format %.3f $top_register_mean], block estimated [format %.3f $bank_block_mean(clk_core)], [llength $bank_cells] chain buffers"
    if {[bank_aim_error] > 0.02} {
      eco_size_search "clk_core banks" $bank_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} bank_aim_error 8
      puts "timing: eco clock clk_core banks after sizing: [format %.3f [eco_mean_latency clk_core $banks(clk_core)]] ns"
    }
  }
}

set port_step_signatures [eco_net_signatures]

# Time the port registers only where their clock path kept its nets
# A register below a net that this round's chain, tap or tree edits made or
# changed reads an arrival without that net's wires: in R25's second round a fanout twin's new net
# made throttle_mask[66] read 0.520 ns early, five delay buffers went in, and
# extracted it sat 0.535 ns late. Such a register waits for the next round.
rename eco_port_registers eco_port_registers_all
proc eco_port_registers {} {
  set kept [dict create]
  set waiting {}
  dict for {name cell_object} [eco_port_registers_all] {
    set clock_pin [eco_port_clock_pin $cell_object]
    if {$clock_pin ne "" && [eco_clock_path_changed $clock_pin]} {
      lappend waiting $name
    } else {
      dict set kept $name $cell_object
    }
  }
  puts "timing: eco clock port registers below a changed clock net, left for the next round: [llength $waiting][expr {[llength $waiting] > 0 ? " ([join [lrange $waiting 0 9] {, }][expr {[llength $waiting] > 10 ? ", ..." : ""}])" : ""}]"
  return $kept
}

# Each port register's earliness before the delay step, on extracted wires
# The delay step reads each register in turn, and a buffer put in on a leaf
# net leaves that net without its extracted wire for the rest of the round:
# the registers that the step reads later on the same net come out early by
# the wire's delay. In R27's second round throttle_mask[55] read 0.176 ns
# early, took two buffers and ended 0.342 ns late.
proc eco_port_earliness {clocks} {
  set mean [eco_register_mean $clocks]
  set earliness [dict create]
  dict for {name cell_object} [eco_port_registers] {
    set clock_pin [eco_port_clock_pin $cell_object]
    if {$clock_pin ne ""} {
      dict set earliness $name [list $clock_pin [expr {$mean - [get_property $clock_pin arrival_max_rise]}]]
    }
  }
  return $earliness
}

# Keep one of this round's delay buffers in front of a port register for
# each PER_BUFFER ns of its earliness before the delay step, none where it
# was within TOLERANCE. The step counts each buffer at 0.1 ns; in R26's
# final database its 101 buffers took 0.102 to 0.199 ns, 0.120 ns on
# average (extracted, slow corner), and throttle_mask[55], 0.167 ns early in
# the session, took two and ended 0.238 ns late.
proc eco_trim_port_delays {earliness tolerance per_buffer} {
  set removed 0
  dict for {name entry} $earliness {
    lassign $entry clock_pin early

    # This round's delay buffers in front of the clock pin, nearest first
    set chain {}
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_port_delay_${::eco_tag}_* [[$driver getInst] getName]]} {
        break
      }
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set keep [expr {$early <= $tolerance ? 0 : max(1, int(round($early / $per_buffer)))}]
    if {[llength $chain] <= $keep} {
      continue
    }
    foreach inst [lrange $chain 0 end-$keep] {
      eco_remove_buffer $inst
      incr removed
    }
    puts "timing: eco clock port register $name [format %.3f $early] ns early before the delay step: [llength $chain] delay buffers, $keep kept"
  }
  puts "timing: eco clock port registers: $removed delay buffers over one per $per_buffer ns taken out"
  return $removed
}

# Time the port registers in the port round alone
# The earlier rounds' chain edits and sizes move every register, and their
# session figures missed the extracted ones by up to 0.1 ns (R29, R30), so a
# port register timed there was timed against the wrong mean.
if {$port_round} {
  # Bring the late port registers earlier by their clock buffers
  eco_advance_late_port_registers {clk_core clk_link} 0.1

  # Delay the port registers that the trees clock early
  set port_earliness [eco_port_earliness {clk_core clk_link}]
  eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell
  eco_trim_port_delays $port_earliness 0.1 0.12

  # Take out the delay buffers that overshoot: the step counts each at 0.1 ns,
  # and a buffer in front of one register's clock pin took 0.11 to 0.18 ns in
  # R25's second round
  eco_advance_late_port_registers {clk_core clk_link} 0.1
} else {
  puts "timing: eco clock round $eco_round: port registers left for the port round"
}
rename eco_port_registers {}
rename eco_port_registers_all eco_port_registers

# Split the clock buffers over the fanout limit, once the port registers are
# timed: a twin's new net has no wires in this round, and the registers below
# it would read early (R25, above)
eco_split_clock_fanout 8
