# Link-group partition settings

set design toa_partition
set out_dir build/toa_partition
set sdc_func constraints/toa_partition_func.sdc
set sdc_shift constraints/toa_partition_shift.sdc
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {}

# Routing
# Metal1 carries the cells' pins and rails; signals route on Metal2 to Metal5.
set signal_layers {Metal2 Metal5}

# Floorplan
# The core is fixed at its size of the RTL freeze, which the specification's
# floorplan section derives: the banks' width plus the western column, and
# the height of 52% starting utilization with the banks counted.
set core_width 965.76
set core_height 1326.78
set target_utilization 0.52
set core_margin 1.0
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set west_column 280.0
set north_strip 90.0
set bank_channel 130.0
set south_min 400.0
set bank_halo 10.0
set bank_halo_west 40.0
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# Power grid
set strap_width_top 2.2
set strap_pitch_top 75.6
set strap_width_bank 2.0
set strap_pitch_bank 15.0

# Placement
set place_density 0.60

# Scan
set scan_ports {0 1 2 3 4 5 6 7 8 9 10 11}
set scan_max_length 450
set scan_strips horizontal

# Pin sides: name pattern, edge, and whether the floorplan fixes the pins
# The north pins stand over the western column and the strip's west end, so
# their wires from the southern half run up the column and not over the banks,
# where neither vertical layer is free.
set pin_sides {
  hit_* bottom fixed
  * top:0-480 free
}

# Clock tree
# Registers reach the insertion delay of the clock plan from the clock pins,
# and the banks are clocked bank_offset earlier.
set clock_insertion 2.7
set bank_offset 0.9
set clock_chain_cell sg13g2_buf_2
# Build the tree of sg13g2_buf_8 alone. Weaker buffers on the trunk and on
# branches of 200 um added a stage of 150 to 250 ps each and spread the leaves.
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
# The core clock's taps stay outside the tree builder's buffer list
set clock_tap_cell sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
# Farthest a sink may stand from its tree buffer
set clock_leaf_reach 150.0
# Split at less, because legalization and the ECO move sinks after the tree:
# R40's routed partition had a gated leaf at 156 um
set clock_split_reach 135.0
set cts_buffer_distance 200
set hold_margin 0.05
