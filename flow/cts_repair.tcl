# Timing repair on the built clock trees, slow and fast corners

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl

# Time with propagated clocks; the port budgets follow the registers' mean
# arrival once the tree is built, so the SDC is read with that flag set
set ::clock_tree_built 1
load_stage $out_dir/4_1_tree.odb {slow fast} $sdc_func
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
set before [count_cells]
repair_design
repair_timing -setup -skip_pin_swap

# Repair hold at both corners and count the cells that it adds
set names_before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
set known [dict create]
foreach name $names_before {
  dict set known $name 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_cells 0
set hold_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $known [$inst getName]]} {
    set master [$inst getMaster]
    lappend hold_names [$inst getName]
    incr hold_cells
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Legalize and connect the new cells' supplies
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply_pins
check_constraints $out_dir/reports/4_cts_constraints_func.rpt

# Save
write_db $out_dir/4_cts.odb

# Report the hold cells' share of the standard-cell area
set counts [count_cells]
set channel [open $out_dir/reports/4_cts_hold.rpt w]
puts $channel "hold_cells $hold_cells"
puts $channel "hold_area_um2 [format %.1f $hold_area]"
puts $channel "cell_area_um2 [format %.1f [dict get $counts area]]"
puts $channel "hold_area_pct [format %.2f [expr {100.0 * $hold_area / [dict get $counts area]}]]"
close $channel
set channel [open $out_dir/reports/4_cts_hold.cells w]
puts $channel [join $hold_names \n]
close $channel
puts "timing: hold repair added $hold_cells cells, [format %.0f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / [dict get $counts area]}]]% of cell area"
