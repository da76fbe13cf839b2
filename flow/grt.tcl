# Global route, repair on the global routes, antenna repair and fill

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl
stage_threads 6

set ::clock_tree_built 1
load_stage $out_dir/5_0_shift.odb slow $sdc_func
proc mark {step} {
  puts "route: [clock format [clock seconds] -format %T] $step"
}

# A level's own steps ahead of global routing (the top's boundary diodes)
if {[file exists flow/$::env(LEVEL)/pre_grt.tcl]} {
  mark "pre global route"
  source flow/$::env(LEVEL)/pre_grt.tcl
}
mark "global route"
# The partition leaves Metal5 whole, as the one layer over the banks, where
# the channel's mouth at their west end overflowed by 14 edges with 15% of it
# held back.
apply_grt_layer_adjustments
# Route globally
# Thirty congestion iterations clear the one edge at the west mouth of the
# banks' channel that ten left a track over (R15, R17's attempts), and on
# which the repairs' incremental routes stopped.
# Metal2 and Metal3 keep room for pin access and the detailed router. The
# first route may leave an edge or two over, which the repairs' incremental
# routes then clear: repair_design routes again inside, and stopped on one
# edge at the banks' channel mouth left by the first route. The last route
# after the repairs must be clean.
if {[llength $signal_layers] == 2 && [lindex $signal_layers 1] ne "Metal5"} {
  error "grt: signal layers $signal_layers are not the ones adjusted here"
}
foreach report {5_route_congestion 5_route_congestion_design 5_route_congestion_timing} {
  file delete $out_dir/reports/$report.rpt
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out_dir/reports/5_route_congestion.rpt -verbose
# The repairs' own incremental routes follow this setting, which the
# incremental route commands do not set: the antenna repair stopped on the
# same edge (R17's second attempt), one track over after 41 diodes
grt::set_allow_congestion 1
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_before func $out_dir/reports

# Repair slew and setup on the global routes, and route the moved nets again
# Placement's estimate runs wires straight over the banks, where only Metal5
# is free. Routed round them, paths from the southern half to the channel and
# the north strip were 1.6 ns late.
mark "repair design"
# Hold transitions to a tighter limit in this repair alone: routed, cells
# that come in one size (a221oi_1, o21ai_1 and the like) met long wires at
# 1.6 ns and cost the top 1.4 ns on its worst path (R16), and no later step
# can buffer them
set_max_transition $repair_max_transition [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_route_congestion_design.rpt
estimate_parasitics -global_routing
mark "repair timing"
repair_timing -setup -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_route_congestion_timing.rpt
set report $out_dir/reports/5_route_congestion_timing.rpt
if {[file exists $report] && [file size $report] > 0} {
  error "grt: global routes overflow after the repairs, see $report"
}
estimate_parasitics -global_routing
report_stage_timing 5_1_grt func $out_dir/reports

# Repair antennas with the kit's diode
mark "antenna repair"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $out_dir/reports/5_route_antennas_global.rpt

# Fill the rows with plain filler, before detailed routing, where they stay clean
# Decap cells are left out, because they break M1.b in the kit's deck.
mark "fill"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supply_pins
write_db $out_dir/5_1_grt.odb
mark "done"
