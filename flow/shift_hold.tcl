# Hold repair in shift mode, on the built clock trees
# The clock-tree stage repairs func; shift times the scan paths and the
# ports on clk_scan, whose tree reaches the port registers later than the
# ports' budget. Setup in shift has the whole scan period to spare.

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl
stage_threads 8

set ::clock_tree_built 1
load_stage $out_dir/4_cts.odb {slow fast} $sdc_shift
estimate_parasitics -placement

# Buffer the scan enable and the test mode. Case analysis holds them in both
# modes, which keeps them out of every repair, yet the scan enable loads each
# scan flop and clock gate (4,118 pins in the partition) against the cells'
# fanout limit of 8, and the top's test mode runs 4 mm to the partitions'
# pins and the clock multiplexers (5.2 ns of slew unbuffered). Unbuffered,
# the scan enable's global route also held the antenna repair for over ten
# minutes.
puts "route: [clock format [clock seconds] -format %T] scan enable and test mode buffering"
set count_before [llength [get_cells *]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 1 [get_ports {scan_en test_mode}]
set scan_en_buffers [expr {[llength [get_cells *]] - $count_before}]
puts "timing: scan enable and test mode buffering added $scan_en_buffers cells"

puts "route: [clock format [clock seconds] -format %T] shift-mode hold repair"

set known [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set known [$inst getName] 1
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
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_supply_pins
write_db $out_dir/5_0_shift.odb

set channel [open $out_dir/reports/5_0_shift_hold.rpt w]
puts $channel "hold_cells $hold_cells"
puts $channel "hold_area_um2 [format %.1f $hold_area]"
puts $channel "scan_en_buffers $scan_en_buffers"
close $channel
set channel [open $out_dir/reports/5_0_shift_hold.cells w]
puts $channel [join $hold_names \n]
close $channel
puts "timing: shift-mode hold repair added $hold_cells cells, [format %.0f $hold_area] um2"
