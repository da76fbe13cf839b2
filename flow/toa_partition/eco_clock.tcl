# Clock and output port steps of the routed partition, on extracted wires
# The chains at the clock pins were grown on the placement estimate. Each
# clock's chain is trimmed until its registers' mean lies within half the
# tolerance of the insertion delay (75 ps). The banks hang below the core
# clock's chain, and their own chain then takes them to bank_offset before
# the registers: R14's routed banks came 0.761 ns early against 0.9.

foreach clock {clk_core clk_link} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend pins $pin
    }
  }
  eco_trim_chain $clock ${clock}_delay $pins $clock_insertion 0.075 $clock_chain_cell
}

# Trim the banks' chain to their offset
set registers {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
    lappend registers $pin
  }
}
set banks [get_pins -of_objects [get_cells -filter "ref_name == $bank_master"] -filter "name =~ ?_CLK"]
if {[llength $banks] != 4} {
  error "eco_clock: [llength $banks] bank clock pins, not 4"
}
eco_trim_chain clk_core clk_core_bank_delay $banks [expr {[eco_mean_latency clk_core $registers] - $bank_offset}] 0.05 \
  $clock_chain_cell clk_core_bank_root

# Size the banks' chain and taps toward the offset, which a whole chain
# buffer (about 0.1 ns) misses by up to half its delay: R24's banks came
# 0.832 ns early against 0.9, and the top's copies then left two at 0.77.
set bank_registers $registers
proc bank_offset_error {} {
  set target [expr {[eco_mean_latency clk_core $::bank_registers] - $::bank_offset}]
  return [expr {abs([eco_mean_latency clk_core $::banks] - $target)}]
}
eco_size_search "bank offset" [lmap cell [get_cells clk_core_bank_*] {get_full_name $cell}] \
  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} bank_offset_error 6
puts "timing: eco clock banks [format %.3f [expr {[eco_mean_latency clk_core $registers] - [eco_mean_latency clk_core $banks]}]] ns before the registers"

# Trim each north strip's chain to its clock's other registers' mean
set strip_y 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
foreach clock {clk_core clk_link} {
  set strip_pins {}
  set main_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend [expr {$y > $strip_y ? "strip_pins" : "main_pins"}] $pin
  }
  eco_trim_chain $clock ${clock}_strip_delay $strip_pins [eco_mean_latency $clock $main_pins] 0.05 \
    $clock_chain_cell ${clock}_strip_tap
}

# Bring the latest core registers earlier by their tree buffers
# Leaves beside the banks, whose wires go round them, came 0.3 ns after the
# tree's mean as routed, far beyond the placement estimate, and took the
# routed clk_core skew to 0.706 ns. Each register more than 0.2 ns late gets
# its leaf buffer and the two above it sized up, while that helps it.
set source_arrival [get_property [lindex [get_property [get_clocks clk_core] sources] 0] arrival_max_rise]
set mean [eco_mean_latency clk_core $registers]
set late {}
foreach pin $registers {
  set offset [expr {[get_property $pin arrival_max_rise] - $source_arrival - $mean}]
  if {$offset > 0.2} {
    lappend late [list $pin $offset]
  }
}
set resized 0
foreach entry [lsort -real -decreasing -index 1 $late] {
  set pin [lindex $entry 0]
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  for {set level 0} {$level < 3 && $driver ne "NULL"} {incr level} {
    set offset [expr {[get_property $pin arrival_max_rise] - $source_arrival - $mean}]
    if {$offset <= 0.2} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
      continue
    }
    set cell [get_cells [$inst getName]]
    replace_cell $cell [lindex [get_lib_cells */sg13g2_buf_[expr {$size * 2}]] 0]
    set gain [expr {$offset - ([get_property $pin arrival_max_rise] - $source_arrival - $mean)}]
    if {$gain < 0.005} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      puts "timing: eco clock late register [get_full_name $pin] [format %.3f $offset] ns late: [$inst getName] to sg13g2_buf_[expr {$size * 2}], [format %.3f $gain] ns earlier"
      incr resized
    }
  }
}
puts "timing: eco clock late registers: [llength $late] over 0.2 ns, $resized tree buffers sized up"

# Split the clock buffers over the fanout limit
eco_split_clock_fanout 8

# Bring the late port registers earlier by their clock buffers
eco_advance_late_port_registers {clk_core clk_link} 0.1

# Move the port registers still late onto a nearer leaf of their own tree
# Sizing cannot mend a leaf buffer at the far end of a long wire from its
# parent: R44's fill_region[10] hung on a leaf buffer 170 um from its
# sg13g2_buf_16 parent, and the wire alone made it 0.183 ns late. A register
# moves to the nearest leaf net that comes from the same root through buffers
# alone, lies within the cluster diameter, has room under the fanout limit,
# and whose registers are clocked within the tolerance of the mean.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mean [eco_register_mean {clk_core clk_link}]
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match clock_port_delay_* [$driver getName]]} {
    continue
  }
  set loads 0
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  if {[llength $arrivals] < 2} {
    continue
  }
  set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  dict set leaves [$net getName] [list $net [tree_root $net] {*}[$driver getLocation] $loads $offset]
}
set moved 0
dict for {name cell_object} [eco_port_registers] {
  set clock_pin [eco_port_clock_pin $cell_object]
  if {$clock_pin eq ""} {
    continue
  }
  set late [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
  if {$late <= 0.1} {
    continue
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [$iterm getNet]
  set root [tree_root $net]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance $cts_cluster_diameter
  dict for {leaf entry} $leaves {
    lassign $entry leaf_net leaf_root leaf_x leaf_y loads offset
    set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
    if {$leaf_net ne $net && $leaf_root eq $root && $loads < 8 && abs($offset) <= 0.1 && $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "timing: eco clock late port register $name [format %.3f $late] ns late: no leaf within reach"
    continue
  }
  lassign [dict get $leaves $best] leaf_net leaf_root leaf_x leaf_y loads offset
  lappend eco_trimmed_nets [$net getName] $best
  $iterm disconnect
  $iterm connect $leaf_net
  dict set leaves $best [list $leaf_net $leaf_root $leaf_x $leaf_y [expr {$loads + 1}] $offset]
  puts "timing: eco clock late port register $name [format %.3f $late] ns late: from [$net getName] to $best, [format %.1f $best_distance] um, leaf at [format %+.3f $offset] ns"
  incr moved
}
puts "timing: eco clock late port registers: $moved moved to a nearer leaf"

# Delay the port registers that are still early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell

# Split again: a delay buffer taken out in front of a port register puts its
# loads back on the clock net above it, and R33's partition ended with a
# gated clock's root buffer driving 9 pins
eco_split_clock_fanout 8

# Move the buffers of long output port nets to their pins
# The timing model times a port net's wire into a lumped load, so the top's
# load behind the wire's resistance reads early: R44's slice_data[0], whose
# buffer stood 88 um from its pin behind 259 ohm, read 23 to 25 ps earlier in
# the models than flat, and the error grew with that resistance on every
# slice_data pin. A buffer whose port net has more than 150 ohm moves to its
# pin, and the legalizer puts it on the nearest free site.
set port_net_limit 150.0
set channel [open $::env(ECO_SPEF)]
set spef_names [dict create]
set port_resistance [dict create]
set net ""
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set spef_names *$index $name
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set net [expr {[dict exists $spef_names $index] ? [dict get $spef_names $index] : $index}]
    set section ""
  } elseif {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
  } elseif {$line eq "*END"} {
    set net ""
  } elseif {$section eq "RES" && $net ne "" && [llength $line] == 4} {
    dict set port_resistance $net [expr {([dict exists $port_resistance $net] ? [dict get $port_resistance $net] : 0.0) + [lindex $line 3]}]
  }
}
close $channel
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![dict exists $port_resistance [$bterm getName]]} {
    continue
  }
  set resistance [dict get $port_resistance [$bterm getName]]
  set inst [[lindex $iterms 0] getInst]
  if {$resistance <= $port_net_limit || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "timing: eco output port [$bterm getName]: [format %.0f $resistance] ohm, [$inst getName] moved\
    [format %.1f [expr {double(abs($old_x - $x) + abs($old_y - $y)) / $dbu}]] um to its pin"
  incr moved
}
puts "timing: eco output ports: $moved buffers moved to their pins"
