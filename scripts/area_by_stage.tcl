# Standard-cell area by stage

set level $::env(LEVEL)
set build_dir build
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set stages {2_floorplan 3_place 4_1_tree 4_cts 5_0_shift 5_1_grt 5_route 6_final}
if {[info exists ::env(STAGES)]} {
  set stages $::env(STAGES)
}

# Classes in report order
set classes {
  flops scan_flops clock_gates other_logic ties antenna_diodes
  clock_tree clock_loads clock_chains
  place fanout wire max_cap load_slew split rebuffer hold input output
}
set class_notes {
  flops "flops and latches" scan_flops "scan flops" clock_gates "clock gates"
  other_logic "other logic" ties "tie cells" antenna_diodes "antenna diodes"
  clock_tree "clkbuf* clknet* delaybuf*" clock_loads "clkload*"
  clock_chains "clk*_delay* clk_* clock_*"
  place "place*" fanout "fanout*" wire "wire*" max_cap "max_cap*"
  load_slew "load_slew*" split "split*" rebuffer "rebuffer*"
  hold "hold* eco_hold*" input "input*" output "output*"
}

# Class of one cell from its master, else its name
proc cell_class {name master} {
  switch -regexp -- $master {
    {^sg13g2_sdf} { return scan_flops }
    {^sg13g2_(df|dlh|dll)} { return flops }
    {^sg13g2_s?lgcp} { return clock_gates }
    {^sg13g2_tie} { return ties }
    {^sg13g2_antenna} { return antenna_diodes }
  }
  switch -regexp -- $name {
    {^(clkbuf|clknet|delaybuf)_} { return clock_tree }
    {^clkload\d} { return clock_loads }
    {^(clk_|clock_clk_)} { return clock_chains }
    {^place\d} { return place }
    {^fanout\d} { return fanout }
    {^wire\d} { return wire }
    {^max_cap\d} { return max_cap }
    {^load_slew\d} { return load_slew }
    {^split\d} { return split }
    {^rebuffer\d} { return rebuffer }
    {^(eco_)?hold(\d|_)} { return hold }
    {^input\d} { return input }
    {^output\d} { return output }
  }
  return other_logic
}

if {[catch {
  source flow/lib/common.tcl
  source flow/$level/setup.tcl
  set_thread_count 3

  # Read the level's LEF masters
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  set lef_db [ord::get_db]
  set area_of {}
  foreach lib [$lef_db getLibs] {
    foreach master [$lib getMasters] {
      set dbu [[$lef_db getTech] getDbUnitsPerMicron]
      dict set area_of [$master getName] [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts "area_by_stage: $level, [dict size $area_of] LEF masters"

  # Load each stage's cells, fill and decap left out
  set previous {}
  set rows {}
  foreach stage $stages {
    set path $build_dir/$level/$stage.odb
    if {![file exists $path]} {
      error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set cells {}
    set macro_count 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $area_of $master]} {
        error "$stage: master $master of [$inst getName] is in no LEF of the level"
      }
      set area [dict get $area_of $master]
      if {[[$inst getMaster] isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
      }
      if {[regexp {^sg13g2_(fill|decap)} $master]} {
        continue
      }
      dict set cells [$inst getName] [list $master [cell_class [$inst getName] $master] $area]
    }
    odb::dbDatabase_destroy $db

    # Sum area and count by class
    set count {}
    set area {}
    foreach class $classes {
      dict set count $class 0
      dict set area $class 0.0
    }
    dict for {name cell} $cells {
      lassign $cell master class cell_area
      dict incr count $class
      dict set area $class [expr {[dict get $area $class] + $cell_area}]
    }
    set total [tcl::mathop::+ {*}[dict values $area]]
    puts "area_by_stage: $stage: [dict size $cells] cells, [format %.0f $total] um2, $macro_count macros of [format %.0f $macro_area] um2"

    # Split the change from the last stage into new, removed and resized cells
    set change {}
    foreach class $classes {
      dict set change $class {0 0.0 0 0.0 0 0.0}
    }
    if {$previous ne ""} {
      dict for {name cell} $cells {
        lassign $cell master class cell_area
        lassign [dict get $change $class] added added_area removed removed_area resized resized_area
        if {![dict exists $previous $name]} {
          incr added
          set added_area [expr {$added_area + $cell_area}]
        } elseif {[lindex [dict get $previous $name] 0] ne $master} {
          incr resized
          set resized_area [expr {$resized_area + $cell_area - [lindex [dict get $previous $name] 2]}]
        }
        dict set change $class [list $added $added_area $removed $removed_area $resized $resized_area]
      }
      dict for {name cell} $previous {
        if {![dict exists $cells $name]} {
          lassign $cell master class cell_area
          lassign [dict get $change $class] added added_area removed removed_area resized resized_area
          incr removed
          set removed_area [expr {$removed_area + $cell_area}]
          dict set change $class [list $added $added_area $removed $removed_area $resized $resized_area]
        }
      }
    }
    lappend rows [list $stage $count $area $total $change $macro_count $macro_area]
    set previous $cells
  }

  # Print area and count by class and stage
  set header [format "%-16s" class]
  foreach row $rows {
    append header [format " %12s" [lindex $row 0]]
  }
  puts "\nStandard-cell area (um2), $level"
  puts $header
  foreach class $classes {
    set line [format "%-16s" $class]
    foreach row $rows {
      append line [format " %12.0f" [dict get [lindex $row 2] $class]]
    }
    puts $line
  }
  set line [format "%-16s" total]
  foreach row $rows {
    append line [format " %12.0f" [lindex $row 3]]
  }
  puts $line
  set line [format "%-16s" "step"]
  set last ""
  foreach row $rows {
    set total [lindex $row 3]
    if {$last eq ""} {
      append line [format " %12s" -]
    } else {
      append line [format " %+12.0f" [expr {$total - $last}]]
    }
    set last $total
  }
  puts $line

  puts "\nStandard-cell count, $level"
  puts $header
  foreach class $classes {
    set line [format "%-16s" $class]
    foreach row $rows {
      append line [format " %12d" [dict get [lindex $row 1] $class]]
    }
    puts $line
  }
  set line [format "%-16s" total]
  foreach row $rows {
    append line [format " %12d" [tcl::mathop::+ {*}[dict values [lindex $row 1]]]]
  }
  puts $line
  set line [format "%-16s" macros]
  foreach row $rows {
    append line [format " %12d" [lindex $row 5]]
  }
  puts $line

  # Print each step's change by class
  for {set index 1} {$index < [llength $rows]} {incr index} {
    set from [lindex $rows [expr {$index - 1}] 0]
    set to [lindex $rows $index 0]
    puts "\nChange $from -> $to, $level (count, um2)"
    puts [format "%-16s %7s %10s %8s %10s %8s %10s %10s" class new new_area removed rem_area resized resize_area net_area]
    set sums {0 0.0 0 0.0 0 0.0}
    foreach class $classes {
      lassign [dict get [lindex $rows $index 4] $class] added added_area removed removed_area resized resized_area
      set net [expr {$added_area - $removed_area + $resized_area}]
      if {$added == 0 && $removed == 0 && $resized == 0} {
        continue
      }
      puts [format "%-16s %7d %10.0f %8d %10.0f %8d %+10.0f %+10.0f" $class $added $added_area $removed $removed_area $resized $resized_area $net]
      set sums [lmap sum $sums value [list $added $added_area $removed $removed_area $resized $resized_area] {expr {$sum + $value}}]
    }
    lassign $sums added added_area removed removed_area resized resized_area
    puts [format "%-16s %7d %10.0f %8d %10.0f %8d %+10.0f %+10.0f" total $added $added_area $removed $removed_area $resized $resized_area \
      [expr {$added_area - $removed_area + $resized_area}]]
  }

  puts "\nClasses by name: [join [lmap {class note} $class_notes {format %s=%s $class $note}] {, }]"
} message]} {
  puts "area_by_stage: error: $message"
  exit 1
}
