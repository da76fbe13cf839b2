# Scan chain stitching by location

# Trace a clock pin back to the block's clock port
# Clock gates and buffers are followed through their clock input, and a clock
# mux through its functional input, so each flop lands in its own tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Location of a flop in the frame that the chains are cut in
# With horizontal strips the frame is turned, so a strip runs west to east and
# both ends of its chain lie at the west edge. A level whose macros stand
# between rows of logic uses them, so that no chain link jumps over a macro.
proc flop_location {inst} {
  lassign [$inst getLocation] x y
  if {[info exists ::scan_strips] && $::scan_strips eq "horizontal"} {
    return [list $y [expr {-$x}]]
  }
  return [list $x $y]
}

# Order flops along a serpentine through horizontal bands, south to north or back
proc serpentine {flops band_height descending} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set ordered [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer $order -index 0 $ordered] {lindex $entry 2}]
}

# Run a chain down the west half of its strip and back up the east half
# Both ends then lie at the north edge, where the scan pins are.
proc chain_order {flops band_height} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [flop_location $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 0}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 0}]
  return [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
}

# Make sure a chain never ends on a reset synchronizer's first stage
proc settle_chain_end {chain} {
  set last [lindex $chain end]
  if {![string match *stage_first* [$last getName]] || [llength $chain] < 2} {
    return $chain
  }
  return [concat [lrange $chain 0 end-2] [list $last [lindex $chain end-1]]]
}

# Net on a flop's output, made if the output is unused
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Stitch every scan flop into the listed chain ports
# Chains are shared out between the clock trees in proportion to their flops,
# at most max_length a chain, and cut from each tree by location.
proc stitch_scan_chains {chain_ports max_length report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Group scan flops by clock tree
  set trees [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend trees $root $inst
  }

  # Share the chains out
  set chain_count [llength $chain_ports]
  set shares [dict create]
  dict for {root flops} $trees {
    dict set shares $root [expr {int(ceil([llength $flops] / double($max_length)))}]
  }
  set used [tcl::mathop::+ {*}[dict values $shares]]
  if {$used > $chain_count} {
    # Stitch what the ports allow and let the chain rule fail in the floorplan check
    puts "scan: $used chains of at most $max_length are needed, the level has $chain_count ports; chains run over length"
    dict for {root flops} $trees {
      dict set shares $root 1
    }
    set used [dict size $shares]
  }
  while {$used < $chain_count} {
    set longest ""
    set longest_length 0
    dict for {root flops} $trees {
      set length [expr {double([llength $flops]) / [dict get $shares $root]}]
      if {$length > $longest_length} {
        set longest $root
        set longest_length $length
      }
    }
    dict incr shares $longest
    incr used
  }

  # Cut each tree into chains by location, in strips from west to east
  set chains {}
  dict for {root flops} $trees {
    set share [dict get $shares $root]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [flop_location $inst] 0]}]]
    set size [expr {int(ceil([llength $flops] / double($share)))}]
    for {set index 0} {$index < $share} {incr index} {
      set part [lmap entry [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $entry 0}]
      if {[llength $part] == 0} {
        continue
      }
      lappend chains [list $root [settle_chain_end [chain_order $part [expr {10 * $dbu}]]]]
    }
  }

  # Head each chain of another clock with a clk_core flop
  # The scan inputs are timed on clk_core in func mode. Into a clk_link flop
  # the partition's budget left a window under 0.1 ns between setup and hold
  # (R40 and R42: g_link[2].u_link_input.valid_reg/SCD, hold -0.065 and
  # -0.007 ns). The first flop of the nearest clk_core chain moves over.
  set core_chains [lsearch -all -index 0 $chains clk_core]
  foreach index [lsearch -all -not -index 0 $chains clk_core] {
    if {[llength $core_chains] == 0} {
      break
    }
    lassign [lindex $chains $index] root flops
    lassign [[lindex $flops 0] getLocation] x y
    set nearest -1
    set nearest_distance 0
    foreach core_index $core_chains {
      set core_flops [lindex $chains $core_index 1]
      if {[llength $core_flops] < 2} {
        continue
      }
      lassign [[lindex $core_flops 0] getLocation] core_x core_y
      set distance [expr {abs($x - $core_x) + abs($y - $core_y)}]
      if {$nearest < 0 || $distance < $nearest_distance} {
        set nearest $core_index
        set nearest_distance $distance
      }
    }
    if {$nearest < 0} {
      continue
    }
    set core_flops [lindex $chains $nearest 1]
    lset chains $index [list $root [concat [list [lindex $core_flops 0]] $flops]]
    lset chains $nearest [list clk_core [lrange $core_flops 1 end]]
    puts "scan: chain of $root starts on [[lindex $core_flops 0] getName] of clk_core"
  }

  if {[llength $chains] > $chain_count} {
    error "scan: [llength $chains] chains for $chain_count ports"
  }

  # Connect scan enable, scan data and the chain ports
  set enable_net [[$block findBTerm scan_en] getNet]
  set channel [open $report w]
  set index 0
  foreach chain $chains {
    lassign $chain root flops
    set port [lindex $chain_ports $index]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port for chain $port"
    }
    set previous [$scan_in getNet]
    foreach inst $flops {
      [$inst findITerm SCE] connect $enable_net
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }

    # Move the scan output from its tie cell to the chain's last flop
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    puts $channel "chain $port clock $root length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    puts "scan: chain $port on $root, [llength $flops] flops"
    incr index
  }
  close $channel
}
