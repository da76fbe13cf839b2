# Extracted parasitics of a level's final database, for the hand-off views
# The kit flow's extraction rules give one set of parasitics.

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
load_stage $out_dir/6_final.odb slow $sdc_func
source flow/lib/extract.tcl
annotate_extracted $::env(RCX_RULES) $::env(SPEF)
puts "finish: wrote $::env(SPEF)"
