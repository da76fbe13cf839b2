# Timing of a stage at one corner and mode

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$::env(LEVEL)/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
load_stage $out_dir/$stage.odb $corner [set sdc_$mode]
check_constraints $out_dir/reports/${stage}_constraints_${mode}_$corner.rpt

# Extract routed wires with the kit flow's rules; estimate placed ones
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
  source flow/lib/extract.tcl
  annotate_extracted $::env(RCX_RULES) $out_dir/reports/${stage}_${mode}_$corner.spef
} else {
  estimate_parasitics -placement
}

report_stage_timing $stage $mode $out_dir/reports $corner
if {$mode eq "func"} {
  report_clock_latencies $out_dir/reports/${stage}_latency_$corner.rpt $corner $macros
}
