# Abstract views of a level

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Load one corner a session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock to output, which would hide hold misses at the top.
set corner $::env(CORNER)
set stage $::env(STAGE)
set timing_model_views 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
load_stage $out_dir/$stage.odb $corner $sdc_func

# Extract routed wires with the kit flow's rules; estimate placed ones
if {$stage eq "6_final"} {
  source flow/lib/extract.tcl
  annotate_extracted $::env(RCX_RULES) $out_dir/$::env(VIEWS)_$corner.spef
} else {
  estimate_parasitics -placement
}

# Keep the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

set view_dir $out_dir/$::env(VIEWS)
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "abstract: wrote $view_dir/${design}_$corner.lib from $stage"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "abstract: wrote $view_dir/$design.lef"
}
