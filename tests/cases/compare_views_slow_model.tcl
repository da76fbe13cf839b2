# The partition's model 10% slower than its netlist

if {$view eq "models"} {
  set cells [get_cells u_partition_*]
  if {[llength $cells] != 4} {
    error "compare_views_slow_model: [llength $cells] partition instances, not 4"
  }
  set_timing_derate -late -cell_delay 1.155 $cells
  set_timing_derate -early -cell_delay 1.045 $cells
  puts "compare_views_slow_model: the four partition models derated 10% slower"
}
