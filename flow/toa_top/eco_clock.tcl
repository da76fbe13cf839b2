# Clock trim of the routed top, on extracted wires
# The chains were grown on the placement estimate. In turn, for each clock:
# the shared chain takes the partitions' clock pins to the block's insertion
# delay less the routed partition's own; the register chain takes the top's
# registers to the insertion delay; the bank chain takes the pool banks to
# bank_offset before them.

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
}
set partition_target [expr {$clock_insertion - ([lindex $inner 0] + [lindex $inner 1]) / 2.0}]

foreach clock {clk_core clk_link} {
  set partition_pins [get_pins [lmap partition $partitions {string cat $partition/$clock}]]
  eco_trim_chain $clock clock_${clock}_shared $partition_pins $partition_target 0.05 $clock_chain_cell

  set registers {}
  set banks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $pool_master} {
      lappend banks $pin
    } elseif {$master ni [list toa_partition]} {
      lappend registers $pin
    }
  }
  eco_trim_chain $clock clock_${clock}_register $registers $clock_insertion 0.075 $clock_chain_cell \
    [expr {[llength $banks] > 0 ? "clock_${clock}_register_tap_all" : "clock_${clock}_late_0"}]
  if {[llength $banks] > 0} {
    set register_mean [eco_mean_latency $clock $registers]
    eco_trim_chain $clock clock_${clock}_bank $banks [expr {$register_mean - $bank_offset}] 0.075 $clock_chain_cell \
      clock_${clock}_bank_tap
  }
}

# Clock buffers over the kit's fanout limit of 8: the tree builder's upper
# levels under some clock gates drive 16 buffers (the top's sign-off, fanout
# at every corner). A twin of each such buffer, on the same input net, takes
# the eastern half of its loads and stands at their centre.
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
eco_split_clock_fanout 8

# Delay the port registers that the trees clock early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell
