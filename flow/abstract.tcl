# Abstract views of a placed level

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Load one corner a session
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock to output, which would hide hold misses at the top.
set corner $::env(CORNER)
set timing_model_views 1
load_stage $out_dir/3_place.odb $corner $sdc_func
estimate_parasitics -placement

# Keep the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

file mkdir $out_dir/abstract
write_timing_model -library_name ${design}_$corner $out_dir/abstract/${design}_$corner.lib
puts "abstract: wrote $out_dir/abstract/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$design.lef
  puts "abstract: wrote $out_dir/abstract/$design.lef"
}
