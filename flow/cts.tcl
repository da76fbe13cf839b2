# Clock trees at the slow corner

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage $out_dir/3_place.odb slow $sdc_func
estimate_parasitics -placement

# Build the level's trees, root chains and offsets
source flow/$::env(LEVEL)/clock.tcl

# Legalize the clock buffers and connect their supplies
detailed_placement
global_connect
check_placement -verbose

write_db $out_dir/4_1_tree.odb
