# Clock trim of the routed top, on extracted wires
# The chains were grown on the placement estimate, and the trim sets the
# final times, with every figure at late arrival as flat timing reads it.
#
# Both clocks' partition pins take one time, because the partition times its
# link-to-core paths with both clock ports at one arrival: R21 clocked
# clk_link 79 ps before clk_core and lost 79 ps of hold on them in flat
# timing. The partition banks carry their own offset before the partition's
# registers, and flat timing judges it against the block's mean, which the
# top's registers pull toward their own time. So the partitions' registers
# sit where the block's mean comes to the insertion delay with the banks'
# own offset reading bank_offset against it, and the top's registers sit
# below them by the difference, weighted by their share of the block's
# registers. The pool banks then go bank_offset before the block's mean.

source flow/toa_top/partition_latency.tcl
set latency_report build/toa_partition/reports/6_final_latency_slow.rpt

# Mean offset of the partition's banks before its own registers of CLOCK,
# at late arrival, and the count of those registers
proc partition_bank_offset {report clock} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set offsets [lmap {match value} [regexp -all -inline -line "^macro_offset_ns $clock \\S+ (\\S+)\$" $text] {set value}]
  if {[llength $offsets] == 0} {
    error "partition_bank_offset: no macro_offset_ns of $clock in $report"
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets] * $::partition_late_derate}]
}

proc partition_register_count {report clock} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line "^registers $clock (\\d+)\$" $text -> count]} {
    error "partition_register_count: no register count of $clock in $report"
  }
  return $count
}

set core_inner [partition_inner_latency $latency_report clk_core]
set bank_inner [partition_bank_offset $latency_report clk_core]
set partition_registers [expr {[llength $partitions] * [partition_register_count $latency_report clk_core]}]
set partition_time [expr {$clock_insertion - $bank_offset + $bank_inner}]

# Partition pins, clk_core first and clk_link to the time it reached
set pins(clk_core) [get_pins [lmap partition $partitions {string cat $partition/clk_core}]]
set pins(clk_link) [get_pins [lmap partition $partitions {string cat $partition/clk_link}]]
eco_trim_chain clk_core clock_clk_core_shared $pins(clk_core) [expr {$partition_time - $core_inner}] 0.04 $clock_chain_cell
set core_pins [eco_mean_latency clk_core $pins(clk_core)]
eco_trim_chain clk_link clock_clk_link_shared $pins(clk_link) $core_pins 0.02 $clock_chain_cell
set partition_time [expr {$core_pins + $core_inner}]

foreach clock {clk_core clk_link} {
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
  if {$clock ne "clk_core"} {
    eco_trim_chain $clock clock_${clock}_register $registers $clock_insertion 0.075 $clock_chain_cell clock_${clock}_late_0
    continue
  }

  # Top registers below the partitions' by the banks' offset difference
  set share [expr {double([llength $registers]) / ([llength $registers] + $partition_registers)}]
  set register_target [expr {$partition_time + ($bank_offset - $bank_inner) / $share}]
  set register_target [expr {min(max($register_target, $clock_insertion - 0.1), $clock_insertion + 0.1)}]
  puts "timing: eco clock partition registers at [format %.3f $partition_time] ns, banks [format %.3f $bank_inner] ns before them, top registers aimed at [format %.3f $register_target] ns (share [format %.3f $share])"
  eco_trim_chain $clock clock_${clock}_register $registers $register_target 0.05 $clock_chain_cell clock_${clock}_register_tap_all
  set register_mean [eco_mean_latency $clock $registers]
  set block_mean [expr {$share * $register_mean + (1.0 - $share) * $partition_time}]
  eco_trim_chain $clock clock_${clock}_bank $banks [expr {$block_mean - $bank_offset}] 0.075 $clock_chain_cell \
    clock_${clock}_bank_tap
}

# Split the clock buffers over the fanout limit
eco_split_clock_fanout 8

# Bring the late port registers earlier by their clock buffers
eco_advance_late_port_registers {clk_core clk_link} 0.1

# Delay the port registers that the trees clock early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell
