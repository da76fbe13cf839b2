# Dandelion-TOA block floorplan

source flow/lib/common.tcl
source flow/lib/floorplan.tcl
source flow/toa_top/setup.tcl

read_kit slow
read_verilog $out_dir/1_synth.v
link_design $design
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the buffers that logic mapping left; placement buffers anew
remove_buffers

# Swap flops for scan flops ahead of the power grid, where scan_replace crashes
set_dft_config -max_length $scan_max_length -clock_mixing no_mix
scan_replace

# Size the core
set counts [count_cells]
set partition [[ord::get_db] findMaster toa_partition]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set pool [[ord::get_db] findMaster $pool_master]
set pool_width [expr {double([$pool getWidth]) / $dbu}]
set pool_height [expr {double([$pool getHeight]) / $dbu}]
set width $core_width
set height $core_height
if {$width < 4 * $partition_width + 3 * $partition_channel + 2 * $side_strip || $height < $partition_strip + $partition_height + $north_min} {
  error "floorplan: core $width x $height um holds no partitions with their channels and strips"
}
set partition_area [expr {4 * $partition_width * $partition_height}]
set own_area [expr {[dict get $counts area] + [dict get $counts macro_area] - $partition_area}]
puts "floorplan: $design core $width x $height um, own cells [dict get $counts cells], own cell area [format %.0f [dict get $counts area]] um2, [format %.2f [expr {100 * $own_area / ($width * $height - $partition_area)}]]% of the area that the partitions leave"
lassign [init_outline $width $height $core_margin] die_width die_height core_x0 core_y0 core_x1 core_y1
make_kit_tracks
set_kit_layers

# Stand the partitions on the south edge, u_partition_0 at the west end
# Each corner sits on the site grid, so the partitions' pins stay on the top's tracks.
set partition_pitch [snap_down [expr {$partition_width + $partition_channel}] $site_width]
set partition_x [snap_down [expr {$core_x0 + $side_strip}] $site_width]
set index 0
foreach name $partitions {
  set x [expr {$partition_x + $index * $partition_pitch}]
  place_bank [find_macro $name] $x [expr {$core_y0 + $partition_strip}] R0
  incr index
}

# Put the pool banks against the north edge either side of the central gap
# Their pins face south into the logic band that holds the merger.
set center [expr {($core_x0 + $core_x1) / 2.0}]
set pool_y [expr {$core_y1 - $pool_height}]
place_bank [find_macro u_pool_even] [snap_down [expr {$center - $pool_gap / 2.0 - $pool_width}] 0.005] $pool_y R0
place_bank [find_macro u_pool_odd] [snap_down [expr {$center + $pool_gap / 2.0}] 0.005] $pool_y R0

# Keep cells off every macro, and out of a halo around the pool banks
# Rows stop 2 um short of every macro's side, where the pool banks' own
# Metal1 lies at their inner edges (rails ending against it broke M1.b 172
# times), and run up to the macros' south and north edges. cut_rows takes a
# halo of its own in y unless told: it cut the strip's second row under
# every partition, which left the hit inputs' hold delay cells no room (the
# first ECO's legalization failed on 263 of them).
cut_rows -halo_width_x 2.0 -halo_width_y 0
foreach name {u_pool_even u_pool_odd} {
  set box [[find_macro $name] getBBox]
  set halo [expr {int($pool_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [$box yMax]
}

# Keep cells out of the channels and side strips beside the partitions
# Placed there, 1,350 of the top's cells drew their wires up the 40 um
# channels and over the partitions' corners, where the global routes
# overflowed by 629. The strip under the partitions stays open for the port
# buffers of the hit inputs.
set partition_top [expr {$core_y0 + $partition_strip + $partition_height}]
set gaps [list [list $core_x0 $partition_x]]
for {set index 0} {$index < [llength $partitions]} {incr index} {
  set gap_x0 [expr {$partition_x + $index * $partition_pitch + $partition_width}]
  set gap_x1 [expr {$index + 1 < [llength $partitions] ? $partition_x + ($index + 1) * $partition_pitch : $core_x1}]
  lappend gaps [list $gap_x0 $gap_x1]
}
foreach gap $gaps {
  lassign $gap gap_x0 gap_x1
  odb::dbBlockage_create $block [expr {int($gap_x0 * $dbu)}] [expr {int(($core_y0 + $partition_strip) * $dbu)}] \
    [expr {int($gap_x1 * $dbu)}] [expr {int($partition_top * $dbu)}]
}

# Align each hit pin with the partition pin that it feeds
# Link k of the block is local link k mod 4 of partition k / 4.
for {set link 0} {$link < 16} {incr link} {
  set inst [find_macro [lindex $partitions [expr {$link / 4}]]]
  set local [expr {$link % 4}]
  set pairs [list "hit_valid\[$link\]" "hit_valid\[$local\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pairs "hit_data\[[expr {32 * $link + $bit}]\]" "hit_data\[[expr {32 * $local + $bit}]\]"
  }
  foreach {top_pin partition_pin} $pairs {
    set box [[$inst findITerm $partition_pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $top_pin -layer $pin_layer_vertical -location [list $x 0.0] -pin_size {0.3 1.0} -force_to_die_boundary
  }
}

# Put the uplink, clock and reset pins in the gap between the pool banks
set north_pins {}
for {set bit 63} {$bit >= 32} {incr bit -1} {
  lappend north_pins "uplink_data\[$bit\]"
}
lappend north_pins uplink_valid uplink_marker rst_core_n clk_core clk_scan clk_link rst_link_n uplink_ready
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend north_pins "uplink_data\[$bit\]"
}
spread_pins $north_pins $pin_layer_vertical [expr {$center - $pool_gap / 2.0 + 5.0}] [expr {$center + $pool_gap / 2.0 - 5.0}] $die_height

# Find each port register and the port that it serves
# An output register drives its port's net. An input register takes its port
# through the gate in front of its D input, which clears it during reset.
proc register_port {inst} {
  set d_net [[$inst findITerm D] getNet]
  foreach net [list [[$inst findITerm Q] getNet] $d_net] {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
  }
  set driver [$d_net getFirstOutput]
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach bterm [[$iterm getNet] getBTerms] {
          return [$bterm getName]
        }
      }
    }
  }
  return ""
}
set port_registers [dict create]
foreach {group patterns} $port_register_groups {
  dict set port_registers $group {}
}
foreach inst [$block getInsts] {
  foreach {group patterns} $port_register_groups {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        set port [register_port $inst]
        if {$port eq ""} {
          error "floorplan: port register [$inst getName] reaches no port"
        }
        dict lappend port_registers $group [list $inst $port]
        break
      }
    }
  }
}
dict for {group entries} $port_registers {
  puts "floorplan: [llength $entries] $group port registers"
}

# Put a register on the row at a height, at the next free site from x
# Each register takes the row's orientation and is fixed there.
set row_list [$block getRows]
proc place_register {inst x y} {
  global row_list dbu site_width
  set width [[$inst getMaster] getWidth]
  foreach row $row_list {
    set box [$row getBBox]
    set x_dbu [expr {[$box xMin] + int(ceil(($x * $dbu - [$box xMin]) / ($site_width * $dbu) - 1e-9)) * int(round($site_width * $dbu))}]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x_dbu >= [$box xMin] && $x_dbu + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x_dbu [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "floorplan: no row for [$inst getName] at $x $y"
}

# Fix the configuration and throttle pins on the west edge, each register behind its pin
# The pins run from the top of their span down, configuration first; the
# registers alternate between two columns, a row apart at least.
set west_entries [lsort -command {apply {{a b} {
  set rank {}
  foreach entry [list $a $b] {
    set name [lindex $entry 1]
    regexp {\[(\d+)\]} $name -> bit
    lappend rank [list [expr {[string match cfg_valid $name] ? 0 : [string match cfg_* $name] ? 1 : 2}] [expr {[info exists bit] ? -$bit : 0}]]
    unset -nocomplain bit
  }
  lassign $rank first second
  if {[lindex $first 0] != [lindex $second 0]} {
    return [expr {[lindex $first 0] - [lindex $second 0]}]
  }
  return [expr {[lindex $first 1] - [lindex $second 1]}]
}}} [dict get $port_registers west]]
lassign $west_pin_span west_low west_high
set west_pitch [expr {($west_high - $west_low) / max([llength $west_entries] - 1, 1)}]
set flop_width [expr {double([[[lindex $west_entries 0 0] getMaster] getWidth]) / $dbu}]
set column_pitch [snap_up [expr {$flop_width + 4.0}] $site_width]
set taken [dict create]
set index 0
foreach entry $west_entries {
  lassign $entry inst port
  set y [snap_down [expr {$west_high - $index * $west_pitch}] 0.42]
  place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0.0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set row [expr {int(($y - $core_y0) / $row_height)}]
  set column [expr {$index % 2}]
  while {[dict exists $taken $row/$column]} {
    incr row -1
  }
  dict set taken $row/$column 1
  place_register $inst [expr {$core_x0 + $west_strip_offset + $column * $column_pitch}] [expr {$core_y0 + ($row + 0.5) * $row_height}]
  incr index
}

# Fix the uplink registers in columns under their pins, from the third row down
# The columns share the gap between the pool banks, each taking the next
# pins from west to east.
set north_entries [lsort -real -index 2 [lmap entry [dict get $port_registers north] {
  lassign $entry inst port
  set box [[$block findBTerm $port] getBBox]
  list $inst $port [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}]]
set north_width [expr {$north_strip_columns * $column_pitch}]
if {$north_width > $pool_gap - 2 * $pool_halo} {
  error "floorplan: $north_strip_columns register columns take $north_width um of the [expr {$pool_gap - 2 * $pool_halo}] um between the pool banks' halos"
}
set north_x [expr {$center - $north_width / 2.0 + 2.0}]
set north_count [llength $north_entries]
set column_height [expr {int(ceil(double($north_count) / $north_strip_columns))}]
set index 0
foreach entry $north_entries {
  lassign $entry inst port
  set column [expr {$index / $column_height}]
  set row [expr {$index % $column_height + 2}]
  place_register $inst [expr {$north_x + $column * $column_pitch}] [expr {$core_y1 - ($row + 0.5) * $row_height}]
  incr index
}

# Keep the global placer's logic out of the gap between the pool banks
# The gap's only way out for wires is its south mouth, since the banks
# leave Metal2 to Metal4 no room over themselves. Left to the placer, it
# held 490 logic cells beside the uplink strip, the clock roots and their
# chains (R32), and the global route overflowed by 1,683 there and over the
# banks' inner ends. With the gap below the strip blocked alone, the placer
# still put the uplink skid registers among the strip's columns, and their
# wires down through the strip overflowed 11 edges at its south side. A soft
# blockage binds global placement alone: the port buffers and tie cells
# that placement adds after it, the repairs' buffers and the clock buffers
# are still legalized into the gap beside the strip and the pins.
set gap_x0 [expr {$center - $pool_gap / 2.0 + $pool_halo}]
set gap_x1 [expr {$center + $pool_gap / 2.0 - $pool_halo}]
set gap_blockage [odb::dbBlockage_create $block [expr {int($gap_x0 * $dbu)}] [expr {int(($pool_y - $pool_halo) * $dbu)}] \
  [expr {int($gap_x1 * $dbu)}] [expr {int($core_y1 * $dbu)}]]
$gap_blockage setSoft
puts [format "floorplan: soft blockage over the gap between the pool banks, x %.1f to %.1f, y %.1f to %.1f um" \
  $gap_x0 $gap_x1 [expr {$pool_y - $pool_halo}] $core_y1]

# Place configuration and throttle pins on the west edge, test pins on the east
place_pins_by_side $pin_sides $pin_layer_horizontal $pin_layer_vertical

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: Metal1 rails, TopMetal1 straps and TopMetal2 straps, the last the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Run a TopMetal2 pair along the strip under the partitions
# The partitions' TopMetal1 keep-out cuts the straps above the strip to stubs,
# which reach TopMetal2 only here. Channel straps join the pair to the grid.
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_top -spacing 2.0 \
  -offset [expr {($partition_strip - 2 * $strap_width_top - 2.0) / 2.0}] -pitch $strap_pitch_top -number_of_straps 1

# Strap every channel between partitions full height
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $partition_pitch \
  -offset [expr {$partition_x - $core_x0 + ($partition_width + $partition_pitch) / 2.0}] -number_of_straps 3

# Join the partitions' TopMetal1 straps from TopMetal2 alone
define_pdn_grid -name partition -macro -cells toa_partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Join the pool banks' upright Metal4 supply pins with Metal5 straps across them
define_pdn_grid -name pool -macro -cells $pool_master -voltage_domains CORE -halo "$pool_halo $pool_halo $pool_halo $pool_halo"
add_pdn_stripe -grid pool -layer Metal5 -width $strap_width_pool -pitch $strap_pitch_pool -offset [expr {$strap_pitch_pool / 2}]
add_pdn_connect -grid pool -layers {Metal4 Metal5}
add_pdn_connect -grid pool -layers {Metal5 TopMetal1}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $out_dir/2_floorplan.odb
report_floorplan $out_dir/reports/2_floorplan.rpt
