# Every cell of partition copy 2 half as fast again

set cells [get_cells u_partition_2/*]
if {[llength $cells] == 0} {
  error "flat_timing_slow_copy: no cells in u_partition_2"
}
set_timing_derate -late -cell_delay 1.5 $cells
puts "flat_timing_slow_copy: late derate 1.5 on [llength $cells] cells of u_partition_2"
