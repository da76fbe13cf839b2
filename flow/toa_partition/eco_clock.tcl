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

# Trim the north strip's chain to the other registers' mean
set strip_y 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
set strip_pins {}
set main_pins {}
foreach pin $registers {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  lappend [expr {$y > $strip_y ? "strip_pins" : "main_pins"}] $pin
}
eco_trim_chain clk_core clk_core_strip_delay $strip_pins [eco_mean_latency clk_core $main_pins] 0.05 \
  $clock_chain_cell clk_core_strip_tap

# Split the clock buffers over the fanout limit
eco_split_clock_fanout 8

# Bring the late port registers earlier by their clock buffers
eco_advance_late_port_registers {clk_core clk_link} 0.1

# Delay the port registers that are still early
eco_delay_early_port_registers {clk_core clk_link} 0.1 $clock_chain_cell
