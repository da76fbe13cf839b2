# Integration note tables

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set table_dir $build_dir/integration
if {[info exists ::env(OUT_DIR)]} {
  set table_dir $::env(OUT_DIR)
}
set run [file tail [file normalize $build_dir]]
if {[info exists ::env(RUN_LABEL)]} {
  set run $::env(RUN_LABEL)
}
set edges {bottom South left West top North right East}

# Microns with thousands separated, as the documents write them
proc microns {value dbu} {
  set text [format %.2f [expr {double($value) / $dbu}]]
  regexp {^(-?\d+)(\.\d+)$} $text -> whole fraction
  while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
  return $whole$fraction
}

proc thousands {count} {
  while {[regsub {^(\d+)(\d{3})} $count {\1,\2} count]} {}
  return $count
}

# Edge of the die that a pin's box touches
proc pin_edge {box die} {
  if {[$box yMin] == [$die yMin]} {
    return bottom
  }
  if {[$box yMax] == [$die yMax]} {
    return top
  }
  if {[$box xMin] == [$die xMin]} {
    return left
  }
  if {[$box xMax] == [$die xMax]} {
    return right
  }
  return ""
}

# Unique list in first-seen order
proc add_unique {list item} {
  if {$item ni $list} {
    lappend list $item
  }
  return $list
}

# Rows of a list-table
proc list_table {channel header rows} {
  puts $channel ".. list-table::\n   :header-rows: 1\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}

# Clock port that a clock pin traces back to
# Buffers and clock gates are followed through their clock input and the
# clock multiplexer through its functional input. The top's delay chains and
# H-tree put more than thirty cells between a register and its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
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
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A A0} {
      set next [[$driver getInst] findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Inputs that a net reaches through buffers and delay cells
# A stop is a scan flop's SCD pin, a hard block's scan input or a scan_out
# port. Hold repair in shift puts delay cells into the scan paths.
proc scan_stops {start_net} {
  set stops {}
  set pending [list $start_net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend stops [list block $iterm]
        }
      } elseif {$pin eq "SCD"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $stops
}

# Follow one chain from its scan_in to the scan_out of the same index
# Returns the flops in shift order and, at a level with hard blocks, the
# block pin that the chain enters instead.
proc trace_chain {block port} {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  if {$scan_in eq "NULL"} {
    error "no port scan_in\[$port\]"
  }
  set net [$scan_in getNet]
  set flops {}
  set visited {}
  while 1 {
    set stops [scan_stops $net]
    set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$port\]"}]
    if {[llength $stops] == 0} {
      error "chain $port ends after $from without reaching scan_out\[$port\]"
    }
    if {[llength $stops] > 1} {
      error "chain $port forks after $from into [llength $stops] scan inputs"
    }
    lassign [lindex $stops 0] kind object
    switch $kind {
      port {
        if {$object ne "scan_out\[$port\]"} {
          error "chain $port ends at $object, not scan_out\[$port\]"
        }
        if {[llength $flops] == 0} {
          error "chain $port holds no flop"
        }
        return [list $flops ""]
      }
      block {
        if {[llength $flops] > 0} {
          error "chain $port enters [[$object getInst] getName] after $from"
        }
        return [list {} $object]
      }
      flop {
        if {[dict exists $visited [$object getName]]} {
          error "chain $port loops at [$object getName]"
        }
        dict set visited [$object getName] 1
        lappend flops $object
        set net [[$object findITerm Q] getNet]
      }
    }
  }
}

# Trace every chain of a block, each with its clock tree
proc trace_level {block ports} {
  set chains {}
  set on_chain 0
  foreach port $ports {
    lassign [trace_chain $block $port] flops entry
    if {$entry ne ""} {
      dict set chains $port [list block $entry]
      continue
    }
    # A chain of another tree starts on one clk_core flop, so that the scan
    # input's func-mode budget on clk_core meets a clk_core register
    set clock [clock_port [[lindex $flops end] findITerm CLK]]
    foreach inst [lrange $flops 1 end] {
      if {[clock_port [$inst findITerm CLK]] ne $clock} {
        error "chain $port mixes clock trees at [$inst getName]"
      }
    }
    if {$clock eq ""} {
      error "chain $port: no clock port found for [[lindex $flops end] getName]"
    }
    set head [clock_port [[lindex $flops 0] findITerm CLK]]
    set cell "``$clock``"
    if {$head ne $clock} {
      if {$head ne "clk_core"} {
        error "chain $port mixes clock trees at [[lindex $flops 0] getName]"
      }
      append cell " after one ``clk_core`` flop"
    }
    dict set chains $port [list flops $flops $cell]
    incr on_chain [llength $flops]
  }

  # Every scan flop must lie on one of the chains
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$on_chain != $scan_flops} {
    error "[$block getName]: $on_chain flops on the chains, $scan_flops scan flops in the block"
  }
  puts "integration_tables: [$block getName]: [llength $ports] chains traced, $on_chain of $scan_flops scan flops"
  return $chains
}

# Group consecutive chains of one clock tree and length
proc chain_groups {chains} {
  set groups {}
  dict for {port chain} $chains {
    lassign $chain kind flops clock
    if {$kind ne "flops"} {
      continue
    }
    set length [llength $flops]
    set last [lindex $groups end]
    if {[llength $groups] > 0 && [lindex $last 2] eq $clock && [lindex $last 3] == $length && [lindex $last 1] == $port - 1} {
      lset groups end 1 $port
    } else {
      lappend groups [list $port $port $clock $length]
    }
  }
  return $groups
}

# Chain lengths that the scan shift simulation reported, if its log is there
proc check_shift_log {path level offset chains} {
  if {![file exists $path]} {
    return
  }

  # Read the good run only, which the log holds ahead of the bad-input tests
  set section "own-checks: scan-shift-[string map {toa_ {}} $level]"
  set simulated {}
  set inside 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "own-checks: *" $line]} {
      set inside [expr {$line eq $section}]
    } elseif {$inside && [regexp "^scan_shift: $level chain (\\d+) length (\\d+) of" $line -> port length]} {
      dict set simulated $port $length
    }
  }
  close $channel
  dict for {port chain} $chains {
    set index [expr {$port + $offset}]
    set length [llength [lindex $chain 1]]
    if {![dict exists $simulated $index]} {
      error "$path has no $level chain $index"
    }
    if {[dict get $simulated $index] != $length} {
      error "$level chain $index: $length flops traced, [dict get $simulated $index] in $path"
    }
  }
  set ports [dict keys $chains]
  puts "integration_tables: $level chains [expr {[lindex $ports 0] + $offset}] to [expr {[lindex $ports end] + $offset}] agree in length with $path"
}

if {[catch {
  if {$level ni {toa_top toa_partition}} {
    error "no level $level (toa_top or toa_partition)"
  }
  source flow/$level/setup.tcl
  switch $level {
    toa_top {
      set strap_layer TopMetal2
    }
    toa_partition {
      set strap_layer TopMetal1
    }
  }

  # Load the final database of the level
  set database $build_dir/$level/6_final.odb
  if {![file exists $database]} {
    error "no database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts "integration_tables: $level from $database"

  # Apply a test's edit to the database, if one is given
  if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    puts "integration_tables: edit $::env(EDIT)"
    source $::env(EDIT)
  }

  file mkdir $table_dir
  set report $table_dir/$level.rst
  set channel [open $report.new w]
  set title "$level, $run"
  puts $channel "$title\n[string repeat = [string length $title]]\n"
  puts $channel "Outline [microns [$die dx] $dbu] x [microns [$die dy] $dbu] um.\n"

  # Claim each signal pin by the first pin-side pattern that matches it
  set claims {}
  set claimed {}
  foreach {pattern side state} $pin_sides {
    set edge [lindex [split $side :] 0]
    set found 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $claimed $name]} {
        continue
      }
      if {[string match $pattern $name]} {
        dict set claimed $name 1
        dict lappend claims $edge $bterm
        incr found
      }
    }
    if {$found == 0} {
      error "pin pattern $pattern matches no pin"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $claimed [$bterm getName]]} {
      error "pin [$bterm getName] matches no pin-side pattern"
    }
  }

  # Measure the pins of each edge
  set pin_rows {}
  set span_of {}
  set sizes {}
  foreach {edge edge_name} $edges {
    if {![dict exists $claims $edge]} {
      continue
    }
    set layers {}
    set buses {}
    set low ""
    set high ""
    foreach bterm [dict get $claims $edge] {
      set boxes [lmap bpin [$bterm getBPins] {lindex [$bpin getBoxes] 0}]
      if {[llength $boxes] != 1} {
        error "pin [$bterm getName] has [llength $boxes] shapes"
      }
      set box [lindex $boxes 0]
      if {[pin_edge $box $die] ne $edge} {
        error "pin [$bterm getName] is not on the $edge_name edge"
      }
      set layer [[$box getTechLayer] getName]
      set layers [add_unique $layers $layer]
      dict set sizes $layer "[microns [$box getDX] $dbu] x [microns [$box getDY] $dbu]"
      regsub {\[.*} [$bterm getName] {} bus
      set buses [add_unique $buses "``$bus``"]
      if {$edge in {bottom top}} {
        set span [list [$box xMin] [$box xMax]]
      } else {
        set span [list [$box yMin] [$box yMax]]
      }
      dict set span_of [$bterm getName] $span
      if {$low eq "" || [lindex $span 0] < $low} {
        set low [lindex $span 0]
      }
      if {$high eq "" || [lindex $span 1] > $high} {
        set high [lindex $span 1]
      }
    }
    set axis [expr {$edge in {bottom top} ? "x" : "y"}]
    lappend pin_rows [list $edge_name [join $buses {, }] [llength [dict get $claims $edge]] [join $layers {, }] \
      "$axis [microns $low $dbu] to [microns $high $dbu]" $run]
    puts "integration_tables: $edge_name edge, [llength [dict get $claims $edge]] pins on [join $layers {, }], $axis [microns $low $dbu] to [microns $high $dbu] um"
  }
  puts $channel "Pins\n----\n"
  list_table $channel {Edge Interface Pins Layer "Position (um)" Run} $pin_rows
  dict for {layer size} $sizes {
    puts $channel "- Pins on $layer are $size um."
  }

  # Place the clock and reset pins between the two halves of the uplink data
  if {$level eq "toa_top"} {
    foreach {group pattern} {clock {^(clk|rst)_} middle {^(clk_|rst_|uplink_(valid|marker|ready))}} {
      set spans [lmap name [dict keys $span_of] {
        if {![regexp $pattern $name]} continue
        dict get $span_of $name
      }]
      dict set group_span $group [list [llength $spans] \
        [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]]
    }
    lassign [dict get $group_span clock] count low high
    puts $channel "- Clock and reset pins: $count, x [microns $low $dbu] to [microns $high $dbu] um."
    lassign [dict get $group_span middle] count low high
    puts $channel "- With ``uplink_valid``, ``uplink_marker`` and ``uplink_ready``: $count, x [microns $low $dbu] to [microns $high $dbu] um."
    foreach {first last side} {63 32 west 31 0 east} {
      for {set bit $last} {$bit <= $first} {incr bit} {
        lassign [dict get $span_of "uplink_data\[$bit\]"] from to
        if {($side eq "west" && $to > $low) || ($side eq "east" && $from < $high)} {
          error "uplink_data\[$bit\] is not $side of the clock and reset pins"
        }
      }
      puts $channel "- ``uplink_data\[$first:$last\]`` lies $side of them."
    }
  }
  puts $channel ""

  # Compare the pins with the hand-off LEF
  set lef $build_dir/views/$level/$level.lef
  if {![file exists $lef]} {
    error "no LEF $lef"
  }
  read_lef $lef
  set lef_lib [[ord::get_db] findLib [file rootname [file tail $lef]]]
  if {$lef_lib eq "NULL" || [$lef_lib findMaster $level] eq "NULL"} {
    error "$lef holds no macro $level"
  }
  set master [$lef_lib findMaster $level]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "$lef gives an outline other than the database's"
  }
  set compared 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      error "$lef has no pin [$bterm getName]"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      error "pin [$bterm getName] stands elsewhere in $lef"
    }
    incr compared
  }
  puts "integration_tables: $compared signal pins and the outline agree with $lef"

  # Measure the straps of each supply net on the level's top strap layer
  set power_rows {}
  set strap_notes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set centres {}
    set widths {}
    set low ""
    set high ""
    set along_low ""
    set along_high ""
    set direction ""
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
          continue
        }
        if {[$box getDX] > [$box getDY]} {
          set direction horizontal
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$box getDY]] from to along_from along_to width
        } else {
          set direction vertical
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$box getDX]] from to along_from along_to width
        }
        set centres [add_unique $centres [expr {($from + $to) / 2.0}]]
        set widths [add_unique $widths [microns $width $dbu]]
        if {$low eq "" || $from < $low} {
          set low $from
        }
        if {$high eq "" || $to > $high} {
          set high $to
        }
        if {$along_low eq "" || $along_from < $along_low} {
          set along_low $along_from
        }
        if {$along_high eq "" || $along_to > $along_high} {
          set along_high $along_to
        }
      }
    }
    if {[llength $centres] == 0} {
      error "net [$net getName] has no strap on $strap_layer"
    }
    set centres [lsort -real $centres]
    set pitch_count {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
      dict incr pitch_count [microns [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}] $dbu]
    }
    set pitches [lmap {pitch count} [lsort -stride 2 -index 1 -integer -decreasing $pitch_count] {format "%s um (%d)" $pitch $count}]
    set axis [expr {$direction eq "horizontal" ? "y" : "x"}]
    set along_axis [expr {$direction eq "horizontal" ? "x" : "y"}]
    lappend power_rows [list [$net getName] "[llength $centres], $axis [microns $low $dbu] to [microns $high $dbu] um" \
      "$strap_layer, $direction" "[join $widths {, }] um, [join $pitches {, }]" $run]
    lappend strap_notes "- [$net getName] straps run $along_axis [microns $along_low $dbu] to [microns $along_high $dbu] um."
    puts "integration_tables: [$net getName], [llength $centres] straps on $strap_layer ($direction), $axis [microns $low $dbu] to [microns $high $dbu] um"
  }
  if {[llength $power_rows] == 0} {
    error "no supply net in [$block getName]"
  }
  puts $channel "Power\n-----\n"
  list_table $channel {Net Straps "Layer, direction" "Width, pitch" Run} $power_rows
  puts $channel "[join $strap_notes \n]\n"

  # Trace the level's own chains
  set chains [trace_level $block $scan_ports]
  if {![file exists $build_dir/own_checks.log]} {
    puts "integration_tables: no $build_dir/own_checks.log, chain lengths not compared with the scan shift simulation"
  }
  check_shift_log $build_dir/own_checks.log $level 0 $chains
  set rows {}
  set longest 0
  dict for {port chain} $chains {
    lassign $chain kind flops clock
    set first [string map {\\ {}} [[lindex $flops 0] getName]]
    set last [string map {\\ {}} [[lindex $flops end] getName]]
    lappend rows [list $port $clock [llength $flops] "``$first``" "``$last``" $run]
    set longest [expr {max($longest, [llength $flops])}]
  }
  set group_rows {}
  set label [expr {$level eq "toa_top" ? "Block chain" : "Partition chain k"}]

  # At the top, follow the remaining chain ports into the partitions
  if {$level eq "toa_top"} {
    set partition_db $build_dir/toa_partition/6_final.odb
    if {![file exists $partition_db]} {
      error "no database $partition_db"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $partition_db
    set partition_block [[$db getChip] getBlock]
    set partition_ports [lsort -integer [lmap bterm [$partition_block getBTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
      set port
    }]]
    set partition_chains [trace_level $partition_block $partition_ports]
    check_shift_log $build_dir/own_checks.log toa_partition 0 $partition_chains

    # Each partition instance carries chains 12p to 12p + 11 of the block
    set instances [lsort [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "toa_partition"} continue
      $inst getName
    }]]
    if {[llength $instances] == 0} {
      error "no toa_partition instance in toa_top"
    }
    set per_partition [llength $partition_ports]
    set entered 0
    for {set port 0} {$port < [lindex $scan_ports 0]} {incr port} {
      lassign [trace_chain $block $port] flops entry
      set partition [expr {$port / $per_partition}]
      set index [expr {$port % $per_partition}]
      set expected "[lindex $instances $partition]/scan_in\[$index\]"
      if {$entry eq "" || "[[$entry getInst] getName]/[[$entry getMTerm] getName]" ne $expected} {
        error "block chain $port does not enter $expected"
      }
      set stops [scan_stops [[[$entry getInst] findITerm "scan_out\[$index\]"] getNet]]
      if {$stops ne [list [list port "scan_out\[$port\]"]]} {
        error "$expected's chain does not leave for scan_out\[$port\]"
      }
      incr entered
    }
    puts "integration_tables: chains 0 to [expr {$entered - 1}] pass through [llength $instances] partitions as 12p + k"
    for {set partition 0} {$partition < [llength $instances]} {incr partition} {
      check_shift_log $build_dir/own_checks.log toa_top [expr {$partition * $per_partition}] $partition_chains
    }

    # Group the partitions' chains, then the top's own
    foreach group [chain_groups $partition_chains] {
      lassign $group first last clock length
      set name [expr {$first == 0 ? "12p" : "12p + $first"}]
      if {$last != $first} {
        append name " to 12p + $last"
      }
      set count [expr {($last - $first + 1) * [llength $instances]}]
      lappend group_rows [list $name $clock $length [thousands [expr {$count * $length}]] $run]
      set longest [expr {max($longest, $length)}]
    }
    set chain_count [expr {$entered + [dict size $chains]}]
    odb::dbDatabase_destroy $db
  } else {
    set chain_count [dict size $chains]
  }
  foreach group [chain_groups $chains] {
    lassign $group first last clock length
    set name [expr {$last == $first ? $first : "$first to $last"}]
    lappend group_rows [list $name $clock $length [thousands [expr {($last - $first + 1) * $length}]] $run]
  }
  puts $channel "Scan\n----\n"
  puts $channel "$chain_count chains, the longest of $longest flip-flops, so $longest shift cycles load every chain.\n"
  list_table $channel {Chains "Clock tree" "Flip-flops each" Total Run} $group_rows
  list_table $channel [list $label "Clock tree" Flip-flops "First (next to ``scan_in``)" "Last (drives ``scan_out``)" Run] $rows
  close $channel
  file rename -force $report.new $report
  puts "integration_tables: $chain_count chains, longest $longest"
  puts "integration_tables: wrote $report"
} message]} {
  puts "integration_tables: error: $message"
  if {[info exists report]} {
    file delete $report.new
  }
  exit 1
}
