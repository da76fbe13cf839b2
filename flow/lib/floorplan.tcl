# Floorplan procedures

set site_width 0.48
set row_height 3.78

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Find the one macro instance under a hierarchical name
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[$inst isBlock] && ($inst_name eq $name || [string match "$name\[./\]*" $inst_name])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner and fix it there
# The kit's SRAM pins sit off the routing tracks whatever the offset, so the
# corner is placed exactly where the floorplan wants it.
proc place_bank {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_dbu [expr {int(round($x * $dbu))}]
  set y_dbu [expr {int(round($y * $dbu))}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x_dbu - [$box xMin]}] [expr {2 * $y_dbu - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# Spread pins evenly along a horizontal edge, in the order given
proc spread_pins {names layer x_start x_end y} {
  set count [llength $names]
  set pitch [expr {($x_end - $x_start) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set x [snap_down [expr {$x_start + $index * $pitch}] 0.48]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.3 1.0} -force_to_die_boundary
    incr index
  }
}

# Pin signal ports to their die edges, in the order the sides are listed
# Each entry is a name pattern, an edge with an optional span (top:0-450) and
# whether the pins are already fixed.
proc place_pins_by_side {sides horizontal_layer vertical_layer args} {
  set claimed [dict create]
  set block [ord::get_db_block]
  foreach {pattern side state} $sides {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $claimed $name]} {
        continue
      }
      if {[string match $pattern $name]} {
        dict set claimed $name 1
        if {$state eq "free"} {
          lappend names $name
        }
      }
    }
    if {[llength $names] > 0} {
      if {[string first : $side] < 0} {
        set side $side:*
      }
      set_io_pin_constraint -pin_names $names -region $side
    }
  }
  place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer {*}$args
}

# Write the outline, macros and utilization
proc report_floorplan {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set counts [count_cells]
  set used [expr {[dict get $counts area] + [dict get $counts macro_area]}]
  set channel [open $path w]
  puts $channel "core_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]"
  puts $channel "core_area_um2 [format %.0f $core_area]"
  puts $channel "cell_area_um2 [format %.0f [dict get $counts area]]"
  puts $channel "macro_area_um2 [format %.0f [dict get $counts macro_area]]"
  puts $channel "utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]"
  puts $channel "cells [dict get $counts cells]"
  puts $channel "flops [dict get $counts flops]"
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      puts $channel "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
  close $channel
  puts "floorplan: utilization [format %.2f [expr {100.0 * $used / $core_area}]]% of [format %.0f $core_area] um2"
}

# Make the die and rows around a core of the given size
# The margin is rounded up to whole sites and rows, where the rows must start.
# Returns the die's size and the core's corners in microns.
proc init_outline {width height margin} {
  global site_width row_height
  set margin_x [snap_up $margin $site_width]
  set margin_y [snap_up $margin $row_height]
  set die_width [expr {$width + 2 * $margin_x}]
  set die_height [expr {$height + 2 * $margin_y}]
  initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]" -site CoreSite
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list $die_width $die_height [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
}
