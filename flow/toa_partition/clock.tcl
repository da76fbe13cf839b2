# Link-group partition clock trees

# Mean latency of a set of clock pins from the clock port, midway between early and late
proc mean_latency {clock pins} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set start [expr {([get_property $port arrival_max_rise] + [get_property $port arrival_min_rise]) / 2.0}]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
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
  estimate_parasitics -placement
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

# Build the register trees through the clock gates
# The kit's fanout limit of 8 binds clock nets, so leaf clusters hold 8 sinks.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets

# Hang the banks on a tap of their own at the root, placed between their
# clock pins in the channel, and buffer its long net from the root
foreach name $bank_clock_pins {
  [$block findITerm $name] connect [$block findNet clk_core]
}
set dbu [$block getDbUnitsPerMicron]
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
repair_clock_nets -max_wire_length $cts_buffer_distance

# Time the trees as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set bank_pins [get_pins $bank_clock_pins]
set core_pins [register_clock_pins clk_core]
set link_pins [register_clock_pins clk_link]
set bank_latency [mean_latency clk_core $bank_pins]
set core_latency [mean_latency clk_core $core_pins]
set link_latency [mean_latency clk_link $link_pins]
puts "clock: trees alone, clk_core registers [format %.3f $core_latency], banks [format %.3f $bank_latency], clk_link registers [format %.3f $link_latency] ns"

# Grow the shared chain at the core clock's root toward the insertion delay
# The banks are clocked bank_offset early, which covers their input hold at the
# slow corner. The chain stops when either branch reaches its time.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] / double($dbu)}]
set chain_y [expr {[$port_box yMin] / double($dbu) - 12.0}]
set step 0.1
set index 0
while {$bank_latency < $clock_insertion - $bank_offset - $step / 2.0 && $core_latency < $clock_insertion - $step / 2.0} {
  add_chain_buffer clk_core {} clk_core_delay_$index
  set next [mean_latency clk_core $core_pins]
  set step [expr {$next - $core_latency}]
  set core_latency $next
  set bank_latency [mean_latency clk_core $bank_pins]
  incr index
}

# Delay the banks' branch alone until their offset is reached
set count 0
while {$core_latency - $bank_latency > $bank_offset + $step / 2.0} {
  add_chain_buffer [get_full_name [driving_net $bank_root/A]] [get_pins $bank_root/A] clk_core_bank_delay_$count
  set next [mean_latency clk_core $bank_pins]
  set step [expr {$next - $bank_latency}]
  set bank_latency $next
  incr count
}

# Or delay the registers' branch alone
set register_count 0
while {$core_latency - $bank_latency < $bank_offset - $step / 2.0} {
  set chain_end [get_full_name [driving_net $bank_root/A]]
  set register_loads {}
  foreach pin [get_pins -of_objects [get_nets $chain_end] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$bank_root/A"} {
      lappend register_loads $pin
    }
  }
  add_chain_buffer $chain_end $register_loads clk_core_register_delay_$register_count
  set next [mean_latency clk_core $core_pins]
  set step [expr {$next - $core_latency}]
  set core_latency $next
  incr register_count
}
puts "clock: clk_core registers [format %.3f $core_latency], banks [format %.3f $bank_latency] ns, after $index shared, $count bank and $register_count register chain buffers"

# Grow the link clock's chain to the core registers' insertion delay
# Both clocks are timed together, so their registers are balanced.
set link_target [expr {max($clock_insertion, $core_latency)}]
set port_box [[lindex [[$block findBTerm clk_link] getBPins] 0] getBBox]
set chain_x [expr {[$port_box xMin] / double($dbu)}]
set chain_y [expr {[$port_box yMin] / double($dbu) - 12.0}]
set step 0.1
set index 0
while {$link_latency < $link_target - $step / 2.0} {
  add_chain_buffer clk_link {} clk_link_delay_$index
  set next [mean_latency clk_link $link_pins]
  set step [expr {$next - $link_latency}]
  set link_latency $next
  incr index
}
puts "clock: clk_link registers at [format %.3f $link_latency] ns after $index chain buffers"
