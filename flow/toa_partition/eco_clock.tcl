# Clock trim of the routed partition, on extracted wires
# The chains at the clock pins were grown on the placement estimate. Each
# clock's chain is trimmed until its registers' mean lies within half the
# tolerance of the insertion delay (75 ps). The banks hang below the core clock's
# chain, so their offset from the registers stays as built.

foreach clock {clk_core clk_link} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
      lappend pins $pin
    }
  }
  eco_trim_chain $clock ${clock}_delay $pins $clock_insertion 0.075 $clock_chain_cell
}
