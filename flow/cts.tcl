# Clock trees at the slow corner

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

load_stage $out_dir/3_place.odb slow $sdc_func
estimate_parasitics -placement

# Hang the far sinks of each tree buffer on a buffer of their own
# The tree builder hung registers up to 1.7 mm from their leaf buffer, past
# the banks (clock slew up to 584 ps at typ). Far sinks that stand close
# together share a buffer at their centre, on the leaf buffer's input net,
# so they keep the leaf's latency. The edits go through the database, whose
# names the timer's pin search would not take back.
proc split_far_sinks {reach diameter master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      set sink_master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || [string match {sg13g2_buf_*} $sink_master] || [string match {sg13g2_inv_*} $sink_master]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] - seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink iterm x y
        if {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $diameter} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set x_sum 0.0
      set y_sum 0.0
      foreach sink $group {
        set x_sum [expr {$x_sum + [lindex $sink 1]}]
        set y_sum [expr {$y_sum + [lindex $sink 2]}]
      }
      set name clock_split_[incr split_count]
      set buffer [odb::dbInst_create $block $master $name]
      set split_net [odb::dbNet_create $block ${name}_out]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $split_net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $split_net
      }
      $buffer setLocation [expr {int($x_sum / [llength $group])}] [expr {int($y_sum / [llength $group])}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "clock: $split_count buffers for sinks over $reach um from their tree buffer"
}

# Build the level's trees, root chains and offsets
source flow/$::env(LEVEL)/clock.tcl

# Legalize the clock buffers and connect their supplies
detailed_placement
global_connect
check_placement -verbose

write_db $out_dir/4_1_tree.odb
