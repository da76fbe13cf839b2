# Final database, DEF and netlist

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage $out_dir/5_3_eco.odb slow $sdc_func
check_supply_pins
check_macro_placement

# Save, with the filler left out of the netlist
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out_dir/6_final.v
puts "finish: wrote $out_dir/6_final.odb, 6_final.def and 6_final.v"
