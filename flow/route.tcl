# Detailed route on the global routes, then antenna repair by rerouting

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl
stage_threads 6

set ::clock_tree_built 1
load_stage $out_dir/5_1_grt.odb slow $sdc_func
proc mark {step} {
  puts "route: [clock format [clock seconds] -format %T] $step"
}

mark "detailed route"
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -verbose 1

write_db $out_dir/5_2_drt.odb

# Antennas left by the detailed routes: diodes, then route again
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $out_dir/reports/5_route_antennas.rpt]
  mark "antenna check $round: $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $out_dir/reports/5_route_antennas.rpt

write_db $out_dir/5_route.odb
mark "done"
