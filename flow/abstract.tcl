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
  # Every obstruction covers the whole die but Metal1's, which covers the
  # cells and supply rails alone: the bloated shapes follow the routes, which
  # moved the west edge of the placed abstract's obstructions by 1.1 um once
  # routed, and a whole-die Metal1 obstruction met the top's rails that end
  # at the partition's edges. The placed and routed LEFs are then the same,
  # and the top placed on the first stays valid on the second.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set metal1 {}
  foreach inst [$block getInsts] {
    lappend metal1 [$inst getBBox]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "Metal1"} {
          lappend metal1 $wire
        }
      }
    }
  }
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $metal1 {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 >= $x1 || $y0 >= $y1} {
    error "abstract: no Metal1 shape or cell in $design"
  }
  set metal1_rect [format "RECT  %g %g %g %g ;" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  set channel [open $view_dir/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set layer ""
  set rects 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line $indent[expr {$layer eq "Metal1" ? $metal1_rect : $die_rect}]
      incr rects
    }
    lappend out $line
  }
  if {$rects == 0} {
    error "abstract: no obstruction found in $view_dir/$design.lef"
  }
  set channel [open $view_dir/$design.lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "abstract: wrote $view_dir/$design.lef, $rects obstructions, Metal1's over $metal1_rect"
}
