# Flat timing of the block across both levels

set mode $::env(MODE)
# The clock figures come from the corner named by CLOCK_CORNER, alone in its
# session: a pin's arrival property gives the worst over the loaded corners,
# so with both loaded every fast arrival would read the slow one.
set clock_corner slow
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
  set clock_corner $::env(CLOCK_CORNER)
}
if {$clock_corner ni {slow fast}} {
  puts "flat_timing: unknown clock corner $clock_corner"
  exit 2
}
set corners [expr {$clock_corner eq "slow" ? {slow fast} : {fast}}]
set session [expr {$clock_corner eq "slow" ? $mode : "$mode/$clock_corner"}]
# Each level's final netlist and parasitics as the sign-off command exports
# them (signoff run --only parasitics --out DIR/LEVEL)
set signoff_dir $::env(FLAT_DIR)
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell timing views: the kit flow platform's, which sign-off reads
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set cell_lib_dir $::env(PLATFORM_DIR)/lib
} else {
  set cell_lib_dir /opt/orfs/flow/platforms/ihp-sg13g2/lib
}
set misses 0

# Judge one figure and print it
proc figure {name value unit target pass} {
  global misses
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr misses
  }
  puts [format "flat_timing: %-6s %-44s %24s %-3s %-22s %s" $::session $name $value $unit $target $verdict]
}

# Print a figure that has no target at this corner
proc note {name value unit} {
  puts [format "flat_timing: %-6s %-44s %24s %-3s %-22s %s" $::session $name $value $unit "(slow target)" "INFO"]
}

# Return the mean, minimum and maximum of a list
proc spread {values} {
  set total [tcl::mathop::+ {*}$values]
  return [list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Fail on a driver with loads that no parasitics reach, or whose parasitics
# miss some of its loads; drivers without loads (the tree builder's dummy
# loads, unused bank outputs) need none
proc check_annotation {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    error "no annotation counts in: [string range $text 0 400]"
  }
  set section ""
  set missing {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set section partial
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        error "unknown unannotated driver $name"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    }
  }
  if {[llength $partial] != $partial_count} {
    error "$partial_count drivers partly annotated, but [llength $partial] listed"
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 4]"
  }
  if {$partial_count > 0} {
    error "$partial_count drivers are only partly annotated, first [lrange $partial 0 4]"
  }
  puts "flat_timing: every driver with loads wholly annotated ($count without loads unannotated)"
}

# Fail plainly on a missing input
proc input {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

if {[catch {
  # Read the corners' cells and macros
  define_corners {*}$corners
  foreach {corner cells macro_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    if {$corner ni $corners} {
      continue
    }
    read_liberty -corner $corner [input $cell_lib_dir/sg13g2_stdcell_$cells.lib]
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
      read_liberty -corner $corner [input $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib]
    }
  }

  # Link the top's final netlist with the partition's in its four instances
  read_verilog [input $signoff_dir/toa_partition/layout/final.v]
  read_verilog [input $signoff_dir/toa_top/layout/final.v]
  link_design toa_top
  puts "flat_timing: $mode linked toa_top with four toa_partition instances"

  # Read each level's extracted parasitics, the partition's under each
  # instance, merged into one file a corner: each read_spef replaces the
  # corner's parasitics, so reading the levels in turn kept the last alone.
  # The partition's port nets are joined to the top's nets at the instance
  # pins, since the timer takes a net's parasitics from its top net alone.
  file mkdir $signoff_dir/merged
  foreach corner $corners {
    set name [dict get $spef_names $corner]
    set merged $signoff_dir/merged/$name.spef
    if {[catch {exec python3 scripts/merge_spef.py [input $signoff_dir/toa_top/parasitics/$name.spef] \
                  [input $signoff_dir/toa_partition/parasitics/$name.spef] [join $partitions ,] $merged} message]} {
      error "merge_spef: $message"
    }
    puts "flat_timing: $mode $message"
    read_spef -corner $corner $merged
  }
  check_annotation

  # Constrain the mode with built clock trees
  set clock_tree_built 1
  read_sdc [input constraints/toa_top_$mode.sdc]

  # Apply a test's edit, if one is given
  if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "flat_timing: applying $::env(EDIT)"
    source $::env(EDIT)
  }

  # Judge setup at slow and hold at both corners
  if {$clock_corner eq "slow"} {
    figure "setup_slack slow" [format %.3f [worst_slack -max -corner slow]] ns "at least 0" [expr {[worst_slack -max -corner slow] >= 0}]
    foreach corner {slow fast} {
      figure "hold_slack $corner" [format %.3f [worst_slack -min -corner $corner]] ns "at least 0" [expr {[worst_slack -min -corner $corner] >= 0}]
    }
  }

  # Judge insertion delay and skew of the registers, which take no offset, by
  # clock across the block and in each copy, and the banks' offset schedule in
  # every copy, func mode. The targets are the slow corner's; at the fast
  # corner the offsets' spread over the copies and their upper limit are
  # judged, and the rest is printed. The macros' clock pins carry the
  # scheduled offset and are judged by it alone; counted as registers, they
  # put the banks' 0.8 ns into every copy's skew.
  if {$mode eq "func"} {
    set arrivals [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "[get_full_name $pin] has [llength $clocks] clocks"
      }
      set clock [get_name $clocks]
      set name [get_full_name $pin]
      set where top
      foreach partition $partitions {
        if {[string match $partition/* $name]} {
          set where $partition
        }
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $name"
      }
      dict lappend arrivals $clock/all $arrival
      dict lappend arrivals $clock/$where $arrival
    }
    foreach clock {clk_core clk_link} {
      if {![dict exists $arrivals $clock/all]} {
        error "no registers on $clock"
      }
      lassign [spread [dict get $arrivals $clock/all]] mean low high
      set clock_mean($clock) $mean
      if {$clock_corner eq "slow"} {
        figure "insertion_delay $clock ([llength [dict get $arrivals $clock/all]] regs)" \
          [format "%.3f (%.3f..%.3f)" $mean $low $high] ns "5.1 +-0.15 mean" [expr {abs($mean - 5.1) <= 0.15}]
        figure "skew $clock block" [format %.3f [expr {$high - $low}]] ns "at most 0.8" [expr {$high - $low <= 0.8}]
      } else {
        note "insertion_delay $clock ([llength [dict get $arrivals $clock/all]] regs)" \
          [format "%.3f (%.3f..%.3f)" $mean $low $high] ns
        note "skew $clock block" [format %.3f [expr {$high - $low}]] ns
      }
      foreach where [concat $partitions top] {
        if {![dict exists $arrivals $clock/$where]} {
          error "no registers on $clock in $where"
        }
        lassign [spread [dict get $arrivals $clock/$where]] part_mean part_low part_high
        if {$clock_corner ne "slow"} {
          note "insertion_delay $clock $where" [format "%.3f (%.3f..%.3f)" $part_mean $part_low $part_high] ns
          continue
        }
        figure "insertion_delay $clock $where" [format "%.3f (%.3f..%.3f)" $part_mean $part_low $part_high] ns \
          "5.1 +-0.15 mean" [expr {abs($part_mean - 5.1) <= 0.15}]
        if {$where ne "top"} {
          figure "skew $clock $where" [format %.3f [expr {$part_high - $part_low}]] ns "at most 0.6" \
            [expr {$part_high - $part_low <= 0.6}]
        }
      }
    }
    set all_values {}
    foreach clock {clk_core clk_link} {
      set all_values [concat $all_values [dict get $arrivals $clock/all]]
    }
    lassign [spread $all_values] mean low high
    if {$clock_corner eq "slow"} {
      figure "skew both clocks block" [format %.3f [expr {$high - $low}]] ns "at most 0.8" [expr {$high - $low <= 0.8}]
    } else {
      note "skew both clocks block" [format %.3f [expr {$high - $low}]] ns
    }

    # Each bank clock pin against the mean of its own clock's registers, and
    # each pin's offset alike in the four copies
    proc bank_early {pin} {
      global clock_mean
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "[get_full_name $pin] has [llength $clocks] clocks"
      }
      return [expr {$clock_mean([get_name $clocks]) - [get_property $pin arrival_max_rise]}]
    }
    foreach bank {u_bank_even u_bank_odd} {
      foreach clock_pin {A_CLK B_CLK} {
        set offsets {}
        foreach partition $partitions {
          set pin [get_pins $partition/$bank.u_macro/$clock_pin]
          set early [bank_early $pin]
          if {$clock_corner eq "slow"} {
            figure "bank_early $partition/$bank/$clock_pin" [format %.3f $early] ns "early 0.8..1.0" \
              [expr {$early >= 0.8 && $early <= 1.0}]
          } else {
            figure "bank_early $partition/$bank/$clock_pin" [format %.3f $early] ns "early at most 1.0" \
              [expr {$early <= 1.0}]
          }
          lappend offsets $early
        }
        lassign [spread $offsets] offset_mean offset_low offset_high
        figure "bank_early $bank/$clock_pin copies" [format %.3f [expr {$offset_high - $offset_low}]] ns "within 0.15" \
          [expr {$offset_high - $offset_low <= 0.15}]
      }
    }
    foreach pool {u_pool_even u_pool_odd} {
      set early [bank_early [get_pins $pool.u_macro/A_CLK]]
      if {$clock_corner eq "slow"} {
        figure "bank_early $pool/A_CLK" [format %.3f $early] ns "early 0.8..1.0" [expr {$early >= 0.8 && $early <= 1.0}]
      } else {
        figure "bank_early $pool/A_CLK" [format %.3f $early] ns "early at most 1.0" [expr {$early <= 1.0}]
      }
    }
  }
} error]} {
  puts "flat_timing: $session cannot run: $error"
  exit 2
}

if {$misses > 0} {
  puts "flat_timing: $session FAIL, $misses figures miss their targets"
  exit 1
}
puts "flat_timing: $session PASS"
exit 0
