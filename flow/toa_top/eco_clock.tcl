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

# Split the clock buffers over the fanout limit
eco_split_clock_fanout 8

# Bring the late port registers earlier by their clock buffers
eco_advance_late_port_registers {clk_core clk_link} 0.1

# Delay the port registers that the trees clock early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell
