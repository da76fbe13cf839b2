# Extracted parasitics of a level's final database, for the hand-off views,
# or of an ECO round's input
# The kit flow's extraction rules give one set of parasitics.

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
# The final database unless another is named (an ECO round's input)
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
} else {
  set odb $out_dir/6_final.odb
}
load_stage $odb slow $sdc_func
source flow/lib/extract.tcl
annotate_extracted $::env(RCX_RULES) $::env(SPEF)
puts "finish: wrote $::env(SPEF)"

# Write the typical and fast corners' copies beside the slow one, each with
# its corner's capacitance scale in the unit line
if {[info exists ::env(ALL_CORNERS)] && $::env(ALL_CORNERS)} {
  foreach corner {typ fast} {
    set corner_spef [file rootname $::env(SPEF)]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT [dict get $kit_cap_scale $corner] PF/" $::env(SPEF) > $corner_spef
    puts "finish: wrote $corner_spef"
  }
}
