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

# Split the clock buffers over the fanout limit
eco_split_clock_fanout 8

# Bring the late port registers earlier by their clock buffers
eco_advance_late_port_registers {clk_core clk_link} 0.1

# Delay the port registers that the trees clock early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell
