# Clock trim of the routed partition, on extracted wires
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

# Delay the port registers that are still early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell

# Split again: a delay buffer taken out in front of a port register puts its
# loads back on the clock net above it, and R33's partition ended with a
# gated clock's root buffer driving 9 pins
eco_split_clock_fanout 8
