# Dandelion-TOA block clock trees

# Mean late arrival of a set of clock pins from the clock's port
proc mean_latency {clock pins} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set start [get_property $port arrival_max_rise]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins] - $start}]
}

# Net that drives a pin
proc driving_net {pin} {
  return [get_full_name [get_nets -of_objects [get_pins $pin]]]
}

# Centre of an instance pin in microns
proc pin_location {name} {
  set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centre of a database pin in microns
proc iterm_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Put one buffer on a net in front of some of its loads, and return it
# The tool may append a number to the names given, so the buffer is found
# as the new driver of the loads.
proc add_buffer {net loads cell name location} {
  set loads [get_pins $loads]
  if {[llength $loads] > 1} {
    insert_buffer -net $net -load_pins $loads -buffer_cell $cell -buffer_name $name \
      -net_name ${name}_out -location $location
  } else {
    insert_buffer -net $net -load_pins $loads -buffer_cell $cell -buffer_name $name -location $location
  }
  set output [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $output]]
}

# Repeat a leg of the H-tree evenly between a driver's place and its load
# Repeaters go in from the far end, each in front of the last.
proc add_repeaters {net load from to name {distance ""}} {
  if {$distance eq ""} {
    set distance $::htree_repeater_distance
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $distance)) - 1}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    set load [add_buffer $net $load $::htree_cell ${name}_$index $location]/A
  }
}

# Build an H-tree from a net to the four partitions' pins of one clock
# The centre stands midway between the two pairs' midpoints, so that both
# halves, and the four leaves, have legs of equal length and equal buffers.
proc build_htree {net pins prefix band_y start} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}
  }}} $pins]
  set xs [lmap pin $sorted {lindex [pin_location $pin] 0}]
  set west [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}] $band_y]
  set east [list [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}] $band_y]
  set center [list [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}] $band_y]

  # Insert the root, the centre and the two halves
  set root [add_buffer $net $sorted $::htree_cell ${prefix}_root $start]
  set middle [add_buffer [driving_net $root/X] $sorted $::htree_cell ${prefix}_center $center]
  set halves {}
  foreach side {west east} pair [list [lrange $sorted 0 1] [lrange $sorted 2 3]] {
    lappend halves [add_buffer [driving_net $middle/X] $pair $::htree_cell ${prefix}_$side [set $side]]
  }

  # Drive each partition pin from a leaf just above it
  set leaves {}
  foreach pin $sorted index {0 1 2 3} {
    set half [lindex $halves [expr {$index / 2}]]
    lassign [pin_location $pin] x y
    lappend leaves [add_buffer [driving_net $half/X] $pin $::htree_leaf_cell ${prefix}_leaf_$index [list $x [expr {$y + 4.0}]]]
  }

  # Repeat the long legs, leaf legs last
  add_repeaters [driving_net $root/X] $middle/A $start $center ${prefix}_trunk
  foreach half $halves side {west east} {
    add_repeaters [driving_net $middle/X] $half/A $center [set $side] ${prefix}_${side}_leg
  }
  foreach leaf $leaves pin $sorted index {0 1 2 3} {
    set half [lindex $halves [expr {$index / 2}]]
    set side [expr {$index < 2 ? "west" : "east"}]
    lassign [pin_location $pin] x y
    add_repeaters [driving_net $half/X] $leaf/A [set $side] [list $x [expr {$y + 4.0}]] ${prefix}_leaf_leg_$index
  }
  return $root
}

# Strip of a port register by its name, or nothing for another register
proc port_register_group {name} {
  foreach {group patterns} $::port_register_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Next place in a clock's chain block, ten buffers a row beside the root
proc chain_location {clock} {
  global chain_slot chain_origin
  lassign $chain_origin($clock) x0 y0
  set slot $chain_slot($clock)
  incr chain_slot($clock)
  return [list [expr {$x0 + ($slot % 10) * 4.0}] [expr {$y0 - ($slot / 10) * 3.78}]]
}

# Sink pins below a driver pin, through the tree's buffers
proc branch_sinks {driver} {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set sinks [concat $sinks [branch_sinks [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Add a batch of chain buffers in front of one load
proc add_chain {clock load name count} {
  for {set index 0} {$index < $count} {incr index} {
    add_buffer [driving_net $load] $load $::clock_chain_cell ${name}_[incr ::chain_count($name)] [chain_location $clock]
  }
}

# Legalize new clock buffers, fix them there and time them where they stand
proc settle_tree {} {
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  estimate_parasitics -placement
}

# Grow a chain in front of a load until the pins reach a latency
# Each round adds as many buffers as the last buffer's delay says still fit.
# A chain stops within half a buffer of its target, at the plan's step until
# one is measured. A first buffer for a shortfall of a few picoseconds moves
# the registers by a whole buffer, 0.13 ns at the register tap, and unloads
# the joint chain, which brings the banks 0.29 ns earlier.
proc grow_chain {clock load name pins target} {
  set latency [mean_latency $clock $pins]
  set step 0.0
  set rounds 0
  while {$latency < $target - max($step, $::gate_delay_step) / 2.0} {
    if {[incr rounds] > 12} {
      error "clock: $name stops at [format %.3f $latency] ns, short of [format %.3f $target] ns"
    }
    set batch [expr {$step > 0.0 ? max(1, int(($target - $latency) / $step)) : 1}]
    add_chain $clock $load $name $batch
    settle_tree
    set next [mean_latency $clock $pins]
    set step [expr {($next - $latency) / $batch}]
    set latency $next
  }
  return $latency
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [$block getCoreArea]
set_propagated_clock [all_clocks]

# Buffer the scan clock at its port, which otherwise meets the clock
# multiplexers alone
set scan_net [[[$block findBTerm clk_scan] getNet] getName]
set scan_loads [get_pins -of_objects [get_nets $scan_net] -filter "direction == input"]
add_buffer $scan_net $scan_loads $cts_root_buffer clock_clk_scan_port [pin_location [get_full_name [lindex $scan_loads 0]]]

# Sort each clock's sinks at the output of its mux
# The partitions' pins take an H-tree, the pool banks a tap of their own, and
# the block's registers and clock gates a tree built by the tree builder.
set register_nets {}
foreach clock {clk_core clk_link} {
  set mux_pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set mux [get_cells -of_objects $mux_pin]
  set root_net [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]]
  set root_location [pin_location [get_full_name [get_pins -of_objects $mux -filter "direction == output"]]]
  set partition_pins($clock) {}
  set bank_pins($clock) {}
  set register_pins($clock) {}
  foreach pin [get_pins -of_objects [get_nets $root_net] -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "toa_partition"} {
      lappend partition_pins($clock) [get_full_name $pin]
    } elseif {$master eq $pool_master} {
      lappend bank_pins($clock) [get_full_name $pin]
    } else {
      lappend register_pins($clock) [get_full_name $pin]
    }
  }
  if {[llength $partition_pins($clock)] != [llength $partitions]} {
    error "clock: $root_net reaches [llength $partition_pins($clock)] partition pins"
  }
  puts "clock: $clock from $root_net, [llength $partition_pins($clock)] partition pins, [llength $bank_pins($clock)] bank pins, [llength $register_pins($clock)] register and gate pins"
  set root($clock) $root_net
  set origin($clock) $root_location

  # Build the H-tree to the partitions
  # The two clocks' trees run in the band above the partitions a few rows apart.
  set band_y [expr {[lindex [pin_location [lindex $partition_pins($clock) 0]] 1] + ($clock eq "clk_core" ? 24.0 : 40.0)}]
  set htree_root($clock) [build_htree $root_net $partition_pins($clock) clock_${clock}_partition $band_y $root_location]

  # Give the registers a tap, whose tree the tree builder builds below
  # The tap is a cell outside the tree builder's buffer list, which would
  # otherwise take the net as built already and skip it.
  # A clock whose registers stand in a west and an east group gets a tap for
  # each, because one tree across both left some leaf clusters 0.6 ns late.
  # The port registers' strips take a tap of their own, so that no leaf net
  # mixes them with the registers beside the logic, and the few others near
  # the root one more: sharing the west tap with a register 1.4 mm away,
  # link_toggle's tree came 0.9 ns before the reset synchronizer's.
  if {$clock in $split_register_clocks} {
    set middle_x [expr {([$core_area xMin] + [$core_area xMax]) / 2.0 / $dbu}]
    set groups [dict create west {} east {}]
    foreach pin $register_pins($clock) {
      set strip [port_register_group [get_full_name [get_cells -of_objects $pin]]]
      lassign [pin_location $pin] x y
      if {$strip ne ""} {
        dict lappend groups port_$strip $pin
      } elseif {abs($x - [lindex $root_location 0]) + abs($y - [lindex $root_location 1]) <= 2.0 * $clock_leaf_reach} {
        dict lappend groups near $pin
      } else {
        dict lappend groups [expr {$x < $middle_x ? "west" : "east"}] $pin
      }
    }
    dict for {group pins} $groups {
      if {[llength $pins] == 0} {
        dict unset groups $group
      }
    }
  } else {
    set groups [dict create all $register_pins($clock)]
  }
  set register_taps($clock) {}
  dict for {group pins} $groups {
    set tap [add_buffer $root_net $pins $clock_tap_cell clock_${clock}_register_tap_$group $root_location]
    lappend register_taps($clock) $tap
    lappend register_nets [driving_net $tap/X]
  }

  # Hang the pool banks on a tap between their clock pins
  if {[llength $bank_pins($clock)] > 0} {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $bank_pins($clock) {
      lassign [pin_location $pin] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set count [llength $bank_pins($clock)]
    set bank_tap($clock) [add_buffer $root_net $bank_pins($clock) $cts_root_buffer clock_${clock}_bank_tap \
      [list [expr {$x_sum / $count}] [expr {$y_sum / $count - 10.0}]]]
  }
}

# Build the register trees, each gated net as a tree of its own
# Listed nets alone are built, so the H-trees and taps stay as placed. The
# kit's fanout limit of 8 binds clock nets, so leaf clusters hold 8 sinks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend register_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $register_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none
settle_tree

# Sinks are split off at a tenth inside the leaf reach: the split counts
# cell corners, and a leaf net judged by its pins reached 151.6 um (R33's
# clock-tree stage)
set split_reach [expr {0.9 * $clock_leaf_reach}]
split_far_sinks $split_reach $cts_cluster_diameter $cts_root_buffer
settle_tree

# Repeat the wire to each split buffer that hangs far out on a leaf net
# A split buffer stands at its sinks' centre on its tree buffer's input net,
# however far that net's driver is. Where the net also clocks registers it
# is a leaf net itself: in R47 clkbuf_7_94 clocked a register beside it and
# clock_split_57 473.5 um away. Such a wire is repeated as the tap legs are.
# Repeated from its own net, clock_split_57's register came 0.3 ns late and
# set the skew. The leg therefore starts on the tree net above whose
# arrival, with the leg's buffers, comes closest to the split buffer's own.
# Its first buffer is a small one beside that net's driver, because a leg
# wire on a tree net delays the whole branch below it: from clkbuf_3_5_1,
# the latest registers came 0.027 ns later and hold repair took 141 more
# buffers. Split buffers on nets that clock no register are left alone.
# A leg buffer takes about 0.14 ns at the slow corner.
set split_stage_delay 0.14
set split_head_cell sg13g2_buf_4
set split_moves {}
foreach split [get_cells clock_split_*] {
  set split_pin [get_pins -of_objects $split -filter "name == A"]
  set net [get_nets -of_objects $split_pin]
  set clocks_register 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set clocks_register 1
      break
    }
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [iterm_location [sta::sta_to_db_pin $split_pin]] x y
  lassign [iterm_location [sta::sta_to_db_pin $driver]] driver_x driver_y
  if {!$clocks_register || abs($x - $driver_x) + abs($y - $driver_y) <= $split_reach} {
    continue
  }

  # Climb the tree to the net whose leg keeps the split buffer's arrival
  set target [get_property $split_pin arrival_max_rise]
  set sink $split_pin
  set best_gap ""
  while {1} {
    lassign [iterm_location [sta::sta_to_db_pin $driver]] driver_x driver_y
    set stages [expr {max(0, int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / $split_reach)) - 1) + 1}]
    set arrival [expr {[get_property $sink arrival_max_rise] + $stages * $split_stage_delay}]
    if {$best_gap eq "" || abs($arrival - $target) < $best_gap} {
      set best_gap [expr {abs($arrival - $target)}]
      set best_arrival $arrival
      set best_net $net
      set best_from [list $driver_x $driver_y]
    }
    set driver_cell [get_cells -of_objects $driver]
    set sink [get_pins -of_objects $driver_cell -filter "name == A"]
    if {![string match clkbuf_* [get_full_name $driver_cell]] || [llength $sink] != 1} {
      break
    }
    set net [get_nets -of_objects $sink]
    set driver [get_pins -of_objects $net -filter "direction == output"]
  }

  # Hang the split buffer there
  set split_iterm [sta::sta_to_db_pin $split_pin]
  $split_iterm disconnect
  $split_iterm connect [sta::sta_to_db_net $best_net]
  lappend split_moves [list [get_full_name $split_pin] $best_from [list $x $y]]
  puts "clock: [get_full_name $split] on [get_full_name $best_net], [format %.3f $best_arrival] ns estimated against [format %.3f $target] ns"
}

# Repeat each moved split buffer's leg from beside its new driver
# The timer's wire estimate must be renewed after the database edits above,
# or the buffer insertion stops on an inconsistent parasitics state.
if {[llength $split_moves] > 0} {
  estimate_parasitics -placement
}
set split_legs 0
foreach move $split_moves {
  lassign $move split_input from to
  set clock [get_name [lindex [get_property [get_pins $split_input] clocks] 0]]
  set name clock_${clock}_split_leg_[incr split_legs]
  add_buffer [driving_net $split_input] $split_input $split_head_cell ${name}_0 $from
  add_repeaters [driving_net $split_input] $split_input $from $to $name $split_reach
}
puts "clock: $split_legs split buffers on leaf nets repeated"
settle_tree

# Repeat the wire from a register tap to each register that it drives from afar
# The tree builder leaves a tap with one or two registers unbuffered, and the
# clk_link tap of the registers outside the port strip drove link_toggle
# 1.8 mm away on one wire. The repeaters stand a tenth closer than the
# leaf reach, since legalization moves them.
set repeated 0
foreach clock {clk_core clk_link} {
  foreach tap $register_taps($clock) {
    set tap_location [pin_location $tap/X]
    foreach pin [get_pins -of_objects [get_nets [driving_net $tap/X]] -filter "direction == input"] {
      set name [get_full_name $pin]
      lassign [pin_location $name] x y
      if {abs($x - [lindex $tap_location 0]) + abs($y - [lindex $tap_location 1]) > $clock_leaf_reach} {
        add_repeaters [driving_net $tap/X] $name $tap_location [list $x $y] clock_${clock}_tap_leg_[incr repeated] [expr {0.9 * $clock_leaf_reach}]
      }
    }
  }
}
puts "clock: $repeated far tap sinks repeated"
settle_tree

# Delay each clock gate's branch to the mean of its clock's free registers
# The tree builder does not balance a gated net against its parent, and
# the gates' registers came up to 0.9 ns earlier than the free ones. A
# gate's first buffers are counted at twice the plan's step, and later ones
# at the step measured on that gate: the uplink registers' gate, whose
# compact strip has a short tree, took 0.54 ns too much at the plan's step.
# A measured step is never taken below the plan's step, because the loop
# adds buffers and never takes one out. In R41 two buffers before the gate
# of g_slice_fifo[3] entry 8, at the far end of a hang net that other gates'
# buffers changed in the same round, moved it 0.057 ns. Its step read
# 0.028 ns, and the 12 buffers of the next round left its registers 0.96 ns
# after the free ones.
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set clock_pin [get_full_name [get_pins -of_objects $gate -filter "name == CLK"]]
  set gate_sinks($clock_pin) [branch_sinks [get_pins -of_objects $gate -filter "name == GCLK"]]
  set gate_step($clock_pin) [expr {2.0 * $gate_delay_step}]
}
# Hang each clock gate whose branch comes late straight on its clock's tap
# The uplink registers' gate sits in the north strip below a leaf of the
# main tree, and its own tree put them 0.6 ns after the free registers (the
# step above can only add delay). From the tap's net the branch comes early,
# and the step below brings it to the free registers.
foreach clock {clk_core clk_link} {
  set gated {}
  set skip [dict create]
  foreach clock_pin [array names gate_sinks] {
    if {[get_name [get_property [get_pins $clock_pin] clocks]] eq $clock} {
      lappend gated $clock_pin
      foreach pin $gate_sinks($clock_pin) {
        dict set skip [get_full_name $pin] 1
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $skip [get_full_name $pin]] && [get_property [get_cells -of_objects $pin] ref_name] ni [list toa_partition $pool_master]} {
      lappend free $pin
    }
  }
  if {[llength $gated] == 0 || [llength $free] == 0} {
    continue
  }
  set target [mean_latency $clock $free]
  set tap [lindex $register_taps($clock) 0]
  set tap_net [$block findNet [driving_net $tap/X]]
  set hung {}
  foreach clock_pin $gated {
    set late [expr {[mean_latency $clock $gate_sinks($clock_pin)] - $target}]
    if {$late > $gate_delay_step} {
      set iterm [sta::sta_to_db_pin [get_pins $clock_pin]]
      $iterm disconnect
      $iterm connect $tap_net
      lappend hung [list $clock_pin {*}[pin_location $clock_pin]]
      puts "clock: $clock_pin [format %.3f $late] ns late, hung on [$tap_net getName]"
    }
  }
  # The hung gates go on buffers beside the tap, west to east, as many to a
  # buffer as the kit's fanout limit lets: hung on the tap itself, about 20
  # gates gave it 23 loads (R34), and the ECO's fanout split then stood its
  # twins at their loads' centres up to 1.1 mm away, which left both trees
  # 0.35 ns late after routing.
  if {[llength $hung] > 0} {
    estimate_parasitics -placement
  }
  set hang_index 0
  set hang_legs 0
  set hung [lsort -real -index 1 $hung]
  lassign [pin_location $tap/X] tap_x tap_y
  for {set first 0} {$first < [llength $hung]} {incr first $cts_cluster_size} {
    set pins [lmap entry [lrange $hung $first [expr {$first + $cts_cluster_size - 1}]] {lindex $entry 0}]
    set hang [add_buffer [$tap_net getName] $pins $clock_tap_cell clock_${clock}_gate_hang_[incr hang_index] [pin_location $tap/X]]

    # Repeat the wire from the hang buffer to each far gate
    # Unrepeated, these wires ran up to 1.6 mm, and their placement estimate
    # moved as other gates' buffers went in. Routed in R41, the gates 1.3 to
    # 1.7 mm out came 0.1 to 0.35 ns earlier against the free registers than
    # at the clock-tree stage.
    foreach pin $pins {
      lassign [pin_location $pin] x y
      if {abs($x - $tap_x) + abs($y - $tap_y) > $clock_leaf_reach} {
        add_repeaters [driving_net $hang/X] $pin [list $tap_x $tap_y] [list $x $y] clock_${clock}_gate_hang_leg_[incr hang_legs]
      }
    }
  }
  if {[llength $hung] > 0} {
    puts "clock: $clock [llength $hung] late gates on $hang_index buffers beside [get_full_name [get_cells $tap]]"
    settle_tree
  }
}

for {set round 0} {$round < 5} {incr round} {
  set before [dict create]
  foreach clock {clk_core clk_link} {
    set gated {}
    foreach clock_pin [array names gate_sinks] {
      if {[get_name [get_property [get_pins $clock_pin] clocks]] eq $clock} {
        lappend gated $clock_pin
      }
    }
    if {[llength $gated] == 0} {
      continue
    }
    set free {}
    set skip [dict create]
    foreach clock_pin $gated {
      foreach pin $gate_sinks($clock_pin) {
        dict set skip [get_full_name $pin] 1
      }
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![dict exists $skip [get_full_name $pin]] && [get_property [get_cells -of_objects $pin] ref_name] ni [list toa_partition $pool_master]} {
        lappend free $pin
      }
    }
    set target [mean_latency $clock $free]
    set added 0
    foreach clock_pin $gated {
      set mean [mean_latency $clock $gate_sinks($clock_pin)]
      set count [expr {int(round(($target - $mean) / $gate_step($clock_pin)))}]
      lassign [pin_location $clock_pin] x y
      for {set index 0} {$index < $count} {incr index} {
        add_buffer [driving_net $clock_pin] $clock_pin $clock_chain_cell clock_${clock}_gate_delay [list $x $y]
        incr added
      }
      if {$count > 0} {
        dict set before $clock_pin [list $clock $mean $count]
      }
    }
    puts "clock: $clock round $round, free registers at [format %.3f $target] ns, $added buffers before [llength $gated] gates"
  }
  if {[dict size $before] == 0} {
    break
  }
  settle_tree
  dict for {clock_pin entry} $before {
    lassign $entry clock mean count
    set gate_step($clock_pin) [expr {max($gate_delay_step, ([mean_latency $clock $gate_sinks($clock_pin)] - $mean) / $count)}]
  }
}

# Delay the earlier of a clock's tap trees to the later one
# A tap's first buffer is measured alone, and each later round adds as many
# as its own measured step says still fit. The port strip's tree reaches the
# west edge 2 mm from the root, about 1 ns after the others, and a chain
# buffer in front of a loaded tap took up to twice the plan's step: counted
# at that step, the others ended up 0.9 ns past it. The step is never taken
# below the plan's, and one measured on a single buffer never below twice
# the plan's, because the loop only adds buffers: a tap's first buffer once
# moved its tree by 0.004 ns and the next 17 by 1.83 ns, and the link
# clock's registers then stood 1.5 ns after the insertion delay.
foreach clock {clk_core clk_link} {
  foreach tap $register_taps($clock) {
    set tap_step($tap) $gate_delay_step
    set tap_measured($tap) 0
  }
}
for {set round 0} {$round < 6} {incr round} {
  set before [dict create]
  foreach clock {clk_core clk_link} {
    if {[llength $register_taps($clock)] < 2} {
      continue
    }
    set means {}
    foreach tap $register_taps($clock) {
      lappend means [mean_latency $clock [branch_sinks [get_pins $tap/X]]]
    }
    set target [tcl::mathfunc::max {*}$means]
    set added 0
    foreach tap $register_taps($clock) mean $means {
      set count [expr {$tap_measured($tap) ? int(($target - $mean) / $tap_step($tap) + 0.5) : ($target - $mean > $tap_step($tap) / 2.0)}]
      for {set index 0} {$index < $count} {incr index} {
        add_buffer [driving_net $tap/A] $tap/A $clock_chain_cell clock_${clock}_tap_delay [pin_location $tap/A]
        incr added
      }
      if {$count > 0} {
        dict set before $tap [list $clock $mean $count]
      }
    }
    puts "clock: $clock round $round, tap trees at [join [lmap mean $means {format %.3f $mean}] {, }] ns, $added buffers"
  }
  if {[dict size $before] == 0} {
    break
  }
  settle_tree
  dict for {tap entry} $before {
    lassign $entry clock mean count
    set floor [expr {$count == 1 ? 2.0 * $gate_delay_step : $gate_delay_step}]
    set tap_step($tap) [expr {max($floor, ([mean_latency $clock [branch_sinks [get_pins $tap/X]]] - $mean) / $count)}]
    set tap_measured($tap) 1
  }
}

# Collect the sinks that each figure is judged on
foreach clock {clk_core clk_link} {
  set registers($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [list toa_partition $pool_master]} {
      lappend registers($clock) $pin
    }
  }
  set partitions_at($clock) [get_pins $partition_pins($clock)]
  puts "clock: $clock trees alone, registers [format %.3f [mean_latency $clock $registers($clock)]], partition pins [format %.3f [mean_latency $clock $partitions_at($clock)]] ns"
}

# Start each clock's shared chain at its root, and the late chain behind it
# The shared chain is common to every path between the block and a
# partition, so its delay takes no derate on those paths. The late chain
# starts before the shared one is grown, because its first buffer unloads
# the fork and moved the partitions' pins by 0.4 to 0.7 ns.
foreach clock {clk_core clk_link} {
  set chain_slot($clock) 0
  set chain_origin($clock) [list [expr {[lindex $origin($clock) 0] + ($clock eq "clk_core" ? -44.0 : 8.0)}] [expr {[lindex $origin($clock) 1] - 20.0}]]
  set shared($clock) [add_buffer $root($clock) [get_pins -of_objects [get_nets $root($clock)] -filter "direction == input"] \
    $clock_chain_cell clock_${clock}_shared_0 [chain_location $clock]]
  set chain_count(clock_${clock}_shared) 0
  set late_loads {}
  foreach pin [get_pins -of_objects [get_nets [driving_net $shared($clock)/X]] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$htree_root($clock)/A"} {
      lappend late_loads $pin
    }
  }
  set late_root($clock) [add_buffer [driving_net $shared($clock)/X] $late_loads $clock_chain_cell clock_${clock}_late_0 [chain_location $clock]]
  set chain_count(clock_${clock}_late) 0
}
settle_tree

# Take both clocks' partition pins to one time
# Both clocks are timed together inside the partition, so their pins must
# match. The time is the block's insertion delay less the mean of the routed
# partition's own insertion delays of the two clocks, as its latency report
# gives them, so that the partitions' registers reach the block's time. Where
# an H-tree alone is later, the other clock's chain follows it.
set latency_report build/toa_partition/reports/6_final_latency_slow.rpt
set channel [open $latency_report]
set text [read $channel]
close $channel
set inner {}
foreach clock {clk_core clk_link} {
  if {![regexp -line "^insertion_mean_ns $clock (\\S+)\$" $text -> value]} {
    error "clock: no insertion_mean_ns of $clock in $latency_report"
  }
  puts "clock: routed partition's own insertion delay of $clock [format %.3f $value] ns"
  lappend inner $value
}
set partition_target [expr {$clock_insertion - ([lindex $inner 0] + [lindex $inner 1]) / 2.0}]
foreach clock {clk_core clk_link} {
  set partition_target [expr {max($partition_target, [mean_latency $clock $partitions_at($clock)])}]
}
puts "clock: partition pins targeted at [format %.3f $partition_target] ns"

# Grow each shared chain until the partitions' pins reach their time
foreach clock {clk_core clk_link} {
  set latency [grow_chain $clock $shared($clock)/A clock_${clock}_shared $partitions_at($clock) $partition_target]
  puts "clock: $clock partition pins at [format %.3f $latency] ns after [expr {$chain_count(clock_${clock}_shared) + 1}] shared chain buffers"

  # Delay the registers, and the banks with them, toward their own time
  # The banks are clocked bank_offset early, which covers their input hold at
  # the slow corner. The joint chain stops when either reaches its time.
  set late_pins $registers($clock)
  set early_pins {}
  if {[info exists bank_tap($clock)]} {
    set early_pins [get_pins $bank_pins($clock)]
  }
  set joint $late_root($clock)
  if {[llength $early_pins] > 0} {
    set register_latency [mean_latency $clock $late_pins]
    set bank_latency [mean_latency $clock $early_pins]
    set step 0.0
    set rounds 0
    while {$bank_latency < $clock_insertion - $bank_offset - $step / 2.0 && $register_latency < $clock_insertion - $step / 2.0} {
      if {[incr rounds] > 12} {
        error "clock: joint chain stops at registers [format %.3f $register_latency] ns"
      }
      set room [expr {min($clock_insertion - $register_latency, $clock_insertion - $bank_offset - $bank_latency)}]
      set batch [expr {$step > 0.0 ? max(1, int($room / $step)) : 1}]
      add_chain $clock $joint/A clock_${clock}_late $batch
      settle_tree
      set next [mean_latency $clock $late_pins]
      set step [expr {($next - $register_latency) / $batch}]
      set register_latency $next
      set bank_latency [mean_latency $clock $early_pins]
    }

    # Delay the banks alone down to their offset, or the registers alone up to theirs
    set chain_count(clock_${clock}_bank) 0
    if {$register_latency - $bank_latency > $bank_offset} {
      set bank_latency [grow_chain $clock $bank_tap($clock)/A clock_${clock}_bank $early_pins [expr {$register_latency - $bank_offset}]]
    }
    set chain_count(clock_${clock}_register) 0
    if {[llength $register_taps($clock)] != 1} {
      error "clock: $clock has banks and more than one register tap"
    }
    set register_latency [grow_chain $clock [lindex $register_taps($clock) 0]/A clock_${clock}_register $late_pins $clock_insertion]
    puts "clock: $clock registers [format %.3f $register_latency], banks [format %.3f [mean_latency $clock $early_pins]] ns, after [expr {$chain_count(clock_${clock}_late) + 1}] joint, $chain_count(clock_${clock}_bank) bank and $chain_count(clock_${clock}_register) register chain buffers"
  } else {
    set chain_count(clock_${clock}_register) 0
    set register_latency [grow_chain $clock $joint/A clock_${clock}_register $late_pins $clock_insertion]
    puts "clock: $clock registers [format %.3f $register_latency] ns after [expr {$chain_count(clock_${clock}_register) + 1}] register chain buffers"
  }
}
