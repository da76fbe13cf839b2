# Placed timing in a second mode

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl

set mode $::env(MODE)
load_stage $out_dir/3_place.odb slow [set sdc_$mode]
check_constraints $out_dir/reports/3_place_constraints_$mode.rpt
estimate_parasitics -placement
report_stage_timing 3_place $mode $out_dir/reports
