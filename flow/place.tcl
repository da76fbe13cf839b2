# Global placement, repair and legalization

source flow/lib/common.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage $out_dir/2_floorplan.odb slow $sdc_func

# Place cells, then the free pins against them, then cells again
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
place_pins_by_side $pin_sides $pin_layer_horizontal $pin_layer_vertical
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Stitch the scan chains along the placement
stitch_scan_chains $scan_ports $scan_max_length $out_dir/reports/3_scan_chains.rpt

# Buffer every signal port, split tie cells and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Repair setup on the placed wires, so that the clock-tree stage starts from
# slack near zero
repair_timing -setup -skip_pin_swap

# Legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
global_connect

# Check the placement
check_placement -verbose
check_macro_placement
check_supply_pins
check_constraints $out_dir/reports/3_place_constraints_func.rpt

# Save
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
set lefs [open $out_dir/3_place.lefs w]
puts $lefs [join [kit_lefs] ,]
close $lefs

# Report timing, area and layout facts
estimate_parasitics -placement
report_stage_timing 3_place func $out_dir/reports
report_floorplan $out_dir/reports/3_place_floorplan.rpt
report_layout_facts $out_dir/reports/3_place_layout.rpt $out_dir/reports/2_floorplan.rpt $out_dir/reports/3_scan_chains.rpt

# Estimate congestion by global routing, without saving its guides
file delete $out_dir/reports/3_place_congestion.rpt
apply_grt_layer_adjustments
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $out_dir/reports/3_place_congestion.rpt
report_congestion $out_dir/reports/3_place_timing_func.rpt
