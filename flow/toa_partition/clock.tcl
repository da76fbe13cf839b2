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

# Give the core clock's sinks in the north strip a tap of their own
# In one tree, the strip's port registers hung on a branch that ran from the
# clock pins to the core's centre and back up past the banks, and came
# 0.24 ns after the registers' mean. Both taps stand by the clock pin; the
# strip's tree is delayed to the other's mean below. The taps stay outside
# the tree builder's buffer list, which would otherwise take their nets as
# built already.
set dbu [$block getDbUnitsPerMicron]
set strip_y 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set tap_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 16.0}]]
set strip_loads {}
set main_loads {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  if {$y > $strip_y} {
    lappend strip_loads $pin
  } else {
    lappend main_loads $pin
  }
}
estimate_parasitics -placement
insert_buffer -net clk_core -load_pins $strip_loads -buffer_cell $clock_tap_cell -buffer_name clk_core_strip_tap \
  -net_name clk_core_strip -location $tap_location
insert_buffer -net clk_core -load_pins $main_loads -buffer_cell $clock_tap_cell -buffer_name clk_core_main_tap \
  -net_name clk_core_main -location $tap_location
set strip_tap [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $strip_loads 0]] -filter "direction == output"]]]
set main_tap [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $main_loads 0]] -filter "direction == output"]]]
puts "clock: clk_core taps $main_tap for [llength $main_loads] sinks and $strip_tap for [llength $strip_loads] in the north strip"

# Build the register trees through the clock gates
# The kit's fanout limit of 8 binds clock nets, so leaf clusters hold 8 sinks.
# Clock nets are not repaired for wire length: repair_clock_nets put
# sg13g2_buf_1 and buf_2 on every branch of over 100 um, which took the tree
# from 1.9 to 3.7 ns and its skew from 0.3 to 1.5 ns. Listed nets alone are
# built, so the taps stay at the root.
set tree_nets [list [get_full_name [get_nets -of_objects [get_pins $main_tap/X]]] \
  [get_full_name [get_nets -of_objects [get_pins $strip_tap/X]]] clk_link]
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
split_far_sinks $clock_leaf_reach $cts_cluster_diameter $cts_root_buffer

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

# Delay the strip's tree to the other tree's mean
set strip_pins {}
set main_pins {}
foreach pin $core_pins {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  if {$y > $strip_y} {
    lappend strip_pins $pin
  } else {
    lappend main_pins $pin
  }
}
set chain_x [lindex $tap_location 0]
set chain_y [expr {[lindex $tap_location 1] - 4.0}]
set strip_latency [mean_latency clk_core $strip_pins]
set main_latency [mean_latency clk_core $main_pins]
set count 0
set step 0.0
set rounds 0
while {$strip_latency < $main_latency - $step / 2.0} {
  if {[incr rounds] > 12} {
    error "clock: the north strip's tree stops at [format %.3f $strip_latency] ns, short of [format %.3f $main_latency]"
  }
  set batch [expr {$step > 0.0 ? max(1, int(($main_latency - $strip_latency) / $step / 2.0)) : 1}]
  for {set i 0} {$i < $batch} {incr i} {
    add_chain_buffer [get_full_name [driving_net $strip_tap/A]] [get_pins $strip_tap/A] clk_core_strip_delay_$count
    incr count
  }
  settle_chain
  set next [mean_latency clk_core $strip_pins]
  set step [expr {max(($next - $strip_latency) / $batch, 0.05)}]
  set strip_latency $next
  set main_latency [mean_latency clk_core $main_pins]
}
set core_latency [mean_latency clk_core $core_pins]
set bank_latency [mean_latency clk_core $bank_pins]
puts "clock: north strip registers [format %.3f $strip_latency], others [format %.3f $main_latency] ns after $count strip chain buffers"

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
  set chain_end [get_full_name [driving_net $main_tap/A]]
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
