# Link-group partition clock trees

# Mean late latency of a set of clock pins from the clock port
# The insertion delay and the offsets are judged on late arrival at the slow
# corner, derate included, so the chains are grown on it too.
proc mean_latency {clock pins} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set start [get_property $port arrival_max_rise]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] - $start}]
}

# Clock pins of the registers on a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::bank_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# Net that drives a pin
proc driving_net {pin} {
  return [get_nets -of_objects [get_pins $pin]]
}

# Whether a pin leads through single-fanout repeaters to the named cell
proc leads_to_cell {pin name} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $name} {
      return 1
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
      return 0
    }
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} {
      return 0
    }
    set pin [lindex $loads 0]
  }
  return 0
}

# Register clock pins below a clock cell, through buffers and clock gates
proc registers_below {name} {
  if {![info exists ::register_pin_map]} {
    set ::register_pin_map [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set ::register_pin_map [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
  }
  set block [ord::get_db_block]
  set found {}
  set nets {}
  foreach output [[$block findInst $name] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_slgcp_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {$master ne $::bank_master && [dict exists $::register_pin_map [$inst getName]]} {
        lappend found [dict get $::register_pin_map [$inst getName]]
      }
    }
  }
  return $found
}

# Put a chain buffer in front of some loads of a net, beside the clock port
proc add_chain_buffer {net loads name} {
  global chain_x chain_y
  if {[llength $loads] == 0} {
    insert_buffer -net $net -buffer_cell $::clock_chain_cell -buffer_name $name -net_name ${name}_out \
      -location [list $chain_x $chain_y]
  } else {
    insert_buffer -net $net -load_pins $loads -buffer_cell $::clock_chain_cell -buffer_name $name -net_name ${name}_out \
      -location [list $chain_x $chain_y]
  }
  set chain_x [expr {$chain_x + 3.0}]
}

# Legalize the new buffers, fix them there and time them on global routes
# The chains share the north strip beside the clock pins. Left movable, the
# core chain was pushed 150 um apart by the link chain's legalization, which
# made its registers 0.19 ns later than timed. Trunks from the north pins
# must go round the banks, which placement's estimate does not see: routed,
# the registers were 0.5 ns later and the banks' offset 0.2 ns larger.
proc settle_chain {} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_core_* [$inst getName]] || [string match clk_link_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
}

# Take the banks' clock pins off the core clock while the register trees are built
set bank_clock_pins {}
foreach bank [get_cells -filter "ref_name == $bank_master"] {
  foreach pin_name {A_CLK B_CLK} {
    set pin [get_pins [get_full_name $bank]/$pin_name]
    if {[get_full_name [get_nets -of_objects $pin]] ne "clk_core"} {
      error "clock: [get_full_name $pin] is not on clk_core"
    }
    lappend bank_clock_pins [get_full_name $pin]
  }
}
set block [ord::get_db_block]
foreach name $bank_clock_pins {
  [$block findITerm $name] disconnect
}

# Give each clock's sinks in the north strip a tap of their own
# In one tree, the strip's port registers hung on a branch that ran from the
# clock pins to the core's centre and back up past the banks, and came
# 0.24 ns after the registers' mean. The link clock's only strip sinks, the
# reset synchronizer, hung on a southern leaf through a 1,080 um leg. The taps
# stand by the clock pins, and each strip's tree is delayed to the other's
# mean below. The taps stay outside the tree builder's buffer list, which
# would otherwise take their nets as built already.
set dbu [$block getDbUnitsPerMicron]
set strip_y 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
estimate_parasitics -placement
set tree_nets {}
foreach clock {clk_core clk_link} {
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set tap_location($clock) [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 16.0}]]
  set strip_loads {}
  set main_loads {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    if {$y > $strip_y} {
      lappend strip_loads $pin
    } else {
      lappend main_loads $pin
    }
  }
  insert_buffer -net $clock -load_pins $strip_loads -buffer_cell $clock_tap_cell -buffer_name ${clock}_strip_tap \
    -net_name ${clock}_strip -location $tap_location($clock)
  insert_buffer -net $clock -load_pins $main_loads -buffer_cell $clock_tap_cell -buffer_name ${clock}_main_tap \
    -net_name ${clock}_main -location $tap_location($clock)
  set strip_tap($clock) [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $strip_loads 0]] -filter "direction == output"]]]
  set main_tap($clock) [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $main_loads 0]] -filter "direction == output"]]]
  lappend tree_nets [get_full_name [get_nets -of_objects [get_pins $main_tap($clock)/X]]] \
    [get_full_name [get_nets -of_objects [get_pins $strip_tap($clock)/X]]]
  puts "clock: $clock taps $main_tap($clock) for [llength $main_loads] sinks and $strip_tap($clock) for [llength $strip_loads] in the north strip"
}
set main_tap_core $main_tap(clk_core)
set strip_tap_core $strip_tap(clk_core)

# Build the register trees through the clock gates
# The kit's fanout limit of 8 binds clock nets, so leaf clusters hold 8 sinks.
# Clock nets are not repaired for wire length: repair_clock_nets put
# sg13g2_buf_1 and buf_2 on every branch of over 100 um, which took the tree
# from 1.9 to 3.7 ns and its skew from 0.3 to 1.5 ns. Listed nets alone are
# built, so the taps stay at the root.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none

# Hang far sinks on a buffer of their own beside them
# The link tree's builder put the reset synchronizer at the north edge on a
# leaf among the southern link registers, 1,000 um away, and a core leaf in
# the channel between the banks clocked a register 440 um away below them
# (240 ps of clock slew at typ).
split_far_sinks $clock_split_reach $cts_cluster_diameter $cts_root_buffer

# Hang the split buffers of clock gates one level higher
# A split buffer takes its leaf's place on the leaf's input net, and from a
# loaded net its far leg made one gate's 77 registers 0.25 ns later than the
# other gates'. One level higher, the leg replaces the stage that it skips.
set raised 0
foreach inst [$block getInsts] {
  if {![string match clock_split_* [$inst getName]]} {
    continue
  }
  set gates 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$gates == 0 || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $upper
  incr raised
}
puts "clock: $raised split buffers of clock gates hung one level higher"

# Bring the taps back beside the clock pins
# The tree builder moves a net's driver to its sinks' centre. That left the
# root chain's last sg13g2_buf_2 driving a 680 um trunk (0.2 pF, 0.48 ns of
# delay), and the ECO's sizing of the bank branch on the same net then moved
# every register by 0.2 ns. Beside the pins, the taps drive the trunks.
foreach clock {clk_core clk_link} {
  foreach tap [list $main_tap($clock) $strip_tap($clock)] {
    set inst [$block findInst $tap]
    $inst setLocation [expr {int([lindex $tap_location($clock) 0] * $dbu)}] [expr {int([lindex $tap_location($clock) 1] * $dbu)}]
    $inst setPlacementStatus PLACED
  }
}

# Hang the banks on a tap of their own at the root, placed between their
# clock pins in the channel
foreach name $bank_clock_pins {
  [$block findITerm $name] connect [$block findNet clk_core]
}
set x_sum 0.0
set y_sum 0.0
foreach name $bank_clock_pins {
  set box [[$block findITerm $name] getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set count [llength $bank_clock_pins]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
insert_buffer -net clk_core -load_pins [get_pins $bank_clock_pins] -buffer_cell $cts_root_buffer \
  -buffer_name clk_core_bank_root -net_name clk_core_bank_trunk \
  -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 8.0}]]
set bank_root [get_full_name [get_cells -of_objects [get_pins -of_objects [driving_net [lindex $bank_clock_pins 0]] -filter "direction == output"]]]
insert_buffer -net [get_full_name [driving_net [lindex $bank_clock_pins 0]]] -load_pins [get_pins $bank_clock_pins] \
  -buffer_cell $cts_root_buffer -buffer_name clk_core_bank_tap -net_name clk_core_banks \
  -location [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]

# Time the trees as built, with the router's layer adjustments of the route stage
set_propagated_clock [all_clocks]
apply_grt_layer_adjustments
settle_chain
set bank_pins [get_pins $bank_clock_pins]
set core_pins [register_clock_pins clk_core]
set link_pins [register_clock_pins clk_link]
set bank_latency [mean_latency clk_core $bank_pins]
set core_latency [mean_latency clk_core $core_pins]
set link_latency [mean_latency clk_link $link_pins]
puts "clock: trees alone, clk_core registers [format %.3f $core_latency], banks [format %.3f $bank_latency], clk_link registers [format %.3f $link_latency] ns"

# Delay the early branches of the core clock's main tree
# The tree builder gives the clock gates a tree of their own beside the
# registers' tree, and each gate's registers a subtree below it. In R40 the
# gated registers came 0.25 ns after the others on average, and the 9
# registers of a small gate 0.4 ns before the 77 of a large one. Chain
# buffers beside a branch's head delay it toward the latest branch first,
# then each gate toward the tree's mean.
proc delay_early_heads {heads target tolerance label} {
  global chain_x chain_y
  set added 0
  foreach head $heads {
    set pins [registers_below $head]
    if {[llength $pins] == 0} {
      continue
    }
    set latency [mean_latency clk_core $pins]
    if {$latency >= $target - $tolerance} {
      continue
    }
    set inst [[ord::get_db_block] findInst $head]
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    lassign [$inst getLocation] x y
    set chain_x [expr {$x / 1000.0}]
    set chain_y [expr {$y / 1000.0}]
    set count [expr {max(1, int(($target - $latency) / 0.1 + 0.5))}]
    for {set i 0} {$i < $count} {incr i} {
      add_chain_buffer [get_full_name [driving_net $head/$input]] [get_pins $head/$input] clk_core_${label}_delay_$::branch_index
      incr ::branch_index
      incr added
    }
  }
  return $added
}
set branch_index 0
set main_net [get_full_name [get_nets -of_objects [get_pins $main_tap_core/X]]]
set heads [lmap pin [get_pins -of_objects [get_nets $main_net] -filter "direction == input"] {get_full_name [get_cells -of_objects $pin]}]
for {set round 0} {$round < 2} {incr round} {
  set latest 0.0
  foreach head $heads {
    set pins [registers_below $head]
    if {[llength $pins] > 0} {
      set latest [expr {max($latest, [mean_latency clk_core $pins])}]
    }
  }
  set added [delay_early_heads $heads $latest 0.05 branch]
  puts "clock: $added chain buffers in front of the main tree's early branches, latest branch [format %.3f $latest] ns"
  if {$added == 0} {
    break
  }
  settle_chain
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
for {set round 0} {$round < 2} {incr round} {
  set main_mean [mean_latency clk_core [registers_below $main_tap_core]]
  set added [delay_early_heads $gates $main_mean 0.08 gate]
  puts "clock: $added chain buffers in front of early clock gates, main tree at [format %.3f $main_mean] ns"
  if {$added == 0} {
    break
  }
  settle_chain
}
set core_latency [mean_latency clk_core $core_pins]
set link_latency [mean_latency clk_link $link_pins]

# Delay each strip's tree to its main tree's mean
foreach clock {clk_core clk_link} {
  set strip_pins [registers_below $strip_tap($clock)]
  set main_pins [registers_below $main_tap($clock)]
  set chain_x [lindex $tap_location($clock) 0]
  set chain_y [expr {[lindex $tap_location($clock) 1] - 4.0}]
  set strip_latency [mean_latency $clock $strip_pins]
  set main_latency [mean_latency $clock $main_pins]
  set count 0
  set step 0.0
  set rounds 0
  while {$strip_latency < $main_latency - $step / 2.0} {
    if {[incr rounds] > 12} {
      error "clock: the north strip's $clock tree stops at [format %.3f $strip_latency] ns, short of [format %.3f $main_latency]"
    }
    set batch [expr {$step > 0.0 ? max(1, int(($main_latency - $strip_latency) / $step / 2.0)) : 1}]
    for {set i 0} {$i < $batch} {incr i} {
      add_chain_buffer [get_full_name [driving_net $strip_tap($clock)/A]] [get_pins $strip_tap($clock)/A] ${clock}_strip_delay_$count
      incr count
    }
    settle_chain
    set next [mean_latency $clock $strip_pins]
    set step [expr {max(($next - $strip_latency) / $batch, 0.05)}]
    set strip_latency $next
    set main_latency [mean_latency $clock $main_pins]
  }
  puts "clock: $clock north strip registers [format %.3f $strip_latency], others [format %.3f $main_latency] ns after $count strip chain buffers"
}
set core_latency [mean_latency clk_core $core_pins]
set link_latency [mean_latency clk_link $link_pins]
set bank_latency [mean_latency clk_core $bank_pins]

# Grow the shared chain at the core clock's root toward the insertion delay
# The banks are clocked bank_offset early, which covers their input hold at the
# slow corner. The chain stops when either branch reaches its time. Each round
# adds half the buffers that the last round's delay says still fit, because
# the global routes, and with them the delays, vary from round to round.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] / double($dbu)}]
set chain_y [expr {[$port_box yMin] / double($dbu) - 12.0}]
set step 0.0
set index 0
while {$bank_latency < $clock_insertion - $bank_offset - $step / 2.0 && $core_latency < $clock_insertion - $step / 2.0} {
  set room [expr {min($clock_insertion - $core_latency, $clock_insertion - $bank_offset - $bank_latency)}]
  set batch [expr {$step > 0.0 ? max(1, int($room / $step / 2.0)) : 1}]
  for {set i 0} {$i < $batch} {incr i} {
    add_chain_buffer clk_core {} clk_core_delay_$index
    incr index
  }
  settle_chain
  set next [mean_latency clk_core $core_pins]
  set step [expr {($next - $core_latency) / $batch}]
  set core_latency $next
  set bank_latency [mean_latency clk_core $bank_pins]
  puts "clock: clk_core registers at [format %.3f $core_latency], banks [format %.3f $bank_latency] ns after $index chain buffers"
}

# Delay the banks' branch alone until their offset is reached
# A chain buffer there adds about 0.1 ns, against the 0.5 ns that the shared
# chain's buffer adds in front of the whole tree, so the offset is judged to
# half the former.
set step 0.1
set count 0
while {$core_latency - $bank_latency > $bank_offset + $step / 2.0} {
  if {$count >= 12} {
    error "clock: the banks' chain stops at [format %.3f $bank_latency] ns, registers at [format %.3f $core_latency]"
  }
  add_chain_buffer [get_full_name [driving_net $bank_root/A]] [get_pins $bank_root/A] clk_core_bank_delay_$count
  incr count
  settle_chain
  set next [mean_latency clk_core $bank_pins]
  set step [expr {max($next - $bank_latency, 0.02)}]
  set bank_latency $next
}

# Or delay the registers' branch alone, in front of both register taps
# The first attempt of R17 took the chain end from the banks' branch, whose
# last net drives the banks alone, and added to the banks without end.
set register_count 0
while {$core_latency - $bank_latency < $bank_offset - $step / 2.0} {
  if {$register_count >= 12} {
    error "clock: the registers' chain stops at [format %.3f $core_latency] ns, banks at [format %.3f $bank_latency]"
  }
  set chain_end [get_full_name [driving_net $main_tap_core/A]]
  set register_loads {}
  foreach pin [get_pins -of_objects [get_nets $chain_end] -filter "direction == input"] {
    if {![leads_to_cell $pin $bank_root]} {
      lappend register_loads $pin
    }
  }
  add_chain_buffer $chain_end $register_loads clk_core_register_delay_$register_count
  settle_chain
  set next [mean_latency clk_core $core_pins]
  set step [expr {max($next - $core_latency, 0.02)}]
  set core_latency $next
  incr register_count
}
puts "clock: clk_core registers [format %.3f $core_latency], banks [format %.3f $bank_latency] ns, after $index shared, $count bank and $register_count register chain buffers"

# Grow the link clock's chain to the core registers' insertion delay
# Both clocks are timed together, so their registers are balanced.
set link_target $core_latency
set port_box [[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] / double($dbu)}]
set chain_y [expr {[$port_box yMin] / double($dbu) - 12.0}]
set step 0.0
set index 0
while {$link_latency < $link_target - $step / 2.0} {
  set batch [expr {$step > 0.0 ? max(1, int(($link_target - $link_latency) / $step / 2.0)) : 1}]
  for {set i 0} {$i < $batch} {incr i} {
    add_chain_buffer clk_link {} clk_link_delay_$index
    incr index
  }
  settle_chain
  set next [mean_latency clk_link $link_pins]
  set step [expr {($next - $link_latency) / $batch}]
  set link_latency $next
  puts "clock: clk_link registers at [format %.3f $link_latency] ns after $index chain buffers"
}
puts "clock: clk_link registers at [format %.3f $link_latency] ns after $index chain buffers"
