# Link-group partition floorplan

source flow/lib/common.tcl
source flow/lib/floorplan.tcl
source flow/toa_partition/setup.tcl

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
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set width $core_width
set height $core_height
if {$width < $west_column + $bank_width || $height < $south_min + 2 * $bank_height + $bank_channel + $north_strip} {
  error "floorplan: core $width x $height um holds no banks with their column and channel"
}
set utilization [expr {([dict get $counts area] + [dict get $counts macro_area]) / ($width * $height)}]
puts "floorplan: $design core $width x $height um, cells [dict get $counts cells], cell area [format %.0f [dict get $counts area]] um2, starting utilization [format %.2f [expr {100 * $utilization}]]%"
lassign [init_outline $width $height $core_margin] die_width die_height core_x0 core_y0 core_x1 core_y1
make_kit_tracks
set_kit_layers

# Stack the banks in the northern half, flush with the east edge
# u_bank_odd faces its pins down and u_bank_even, mirrored, faces them up, so
# both pin rows open onto the channel that holds the write and capture registers.
set bank_x [expr {$core_x1 - $bank_width}]
set odd_y [expr {$core_y0 + [snap_down [expr {$height - $north_strip - $bank_height}] $row_height]}]
set even_y [expr {$odd_y - [snap_up [expr {$bank_channel + $bank_height}] $row_height]}]
place_bank [find_macro u_bank_odd] $bank_x $odd_y R0
place_bank [find_macro u_bank_even] $bank_x $even_y MX

# Keep cells off the banks and out of a halo around them
# The halo is wider at the west end, where the channel's wires turn into the
# western column.
cut_rows -halo_width_x $bank_halo_west -halo_width_y $bank_halo

# Place the hit pins along the south edge, link 0 at the west end
# Each link's 32 data bits and its valid are kept together above its input registers.
set hit_pins {}
for {set link 0} {$link < 4} {incr link} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend hit_pins "hit_data\[[expr {32 * $link + $bit}]\]"
  }
  lappend hit_pins "hit_valid\[$link\]"
}
spread_pins $hit_pins $pin_layer_vertical 10.0 [expr {$die_width - 10.0}] 0.0

# Place every other signal pin on the north edge for now; placement moves them
# along that edge to their logic
place_pins_by_side $pin_sides $pin_layer_horizontal $pin_layer_vertical

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: Metal1 rails under TopMetal1 straps, which are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_top -pitch $strap_pitch_top -offset [expr {$strap_pitch_top / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join the banks' upright Metal4 supply pins with Metal5 straps across them
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo "$bank_halo $bank_halo $bank_halo $bank_halo"
add_pdn_stripe -grid bank -layer Metal5 -width $strap_width_bank -pitch $strap_pitch_bank -offset [expr {$strap_pitch_bank / 2}]
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $out_dir/2_floorplan.odb
report_floorplan $out_dir/reports/2_floorplan.rpt
