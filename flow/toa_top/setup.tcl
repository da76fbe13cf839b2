# Dandelion-TOA block settings

set design toa_top
set out_dir build/toa_top
set sdc_func constraints/toa_top_func.sdc
set sdc_shift constraints/toa_top_shift.sdc
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
# Floorplan and placement read the placed partition's abstract; the clock tree
# and later stages read the routed one's (BLOCK_VIEWS=abstract_final).
set abstract_dir build/toa_partition/abstract
if {[info exists ::env(BLOCK_VIEWS)]} {
  set abstract_dir build/toa_partition/$::env(BLOCK_VIEWS)
}
set blocks [list toa_partition [dict create \
  lef $abstract_dir/toa_partition.lef \
  slow $abstract_dir/toa_partition_slow.lib \
  typ $abstract_dir/toa_partition_typ.lib \
  fast $abstract_dir/toa_partition_fast.lib]]

# Routing
# Threads of the global route, detailed route and ECO stages: these run
# once the partition is routed, with no other flow stage beside them
set route_threads 12
# Metal1 carries the cells' pins and rails; signals route on Metal2 to Metal5.
set signal_layers {Metal2 Metal5}

# Floorplan
# Partitions stand on the south edge behind a strip of two rows, which holds a
# buffer row and a hold-delay row for the hit inputs. The core is fixed at its
# size of the RTL freeze, which the specification's floorplan section derives:
# four partitions, three channels and two side strips across, and a north
# region for the top's own cells at 40% of the area that the partitions leave.
set core_width 4034.88
set core_height 1908.9
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set partition_strip 7.56
set partition_channel 40.0
set side_strip 20.0
set north_min 340.0
set core_margin 1.0
set pool_master RM_IHPSG13_1P_512x64_c2_bm_bist
set pool_gap 120.0
set pool_halo 10.0
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# Power grid
set strap_width_top 2.2
set strap_pitch_top 75.6
set strap_width_pool 2.0
set strap_pitch_pool 15.0

# Placement
set place_density 0.65

# Scan
# Chains 0 to 47 pass through the partitions (12 each); 48 to 71 are the top's own.
set scan_ports {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63 64 65 66 67 68 69 70 71}
set scan_max_length 450

# Pin sides: name pattern, edge, and whether the floorplan fixes the pins
# The side pins stand beside the north region, above the partitions, whose
# channels and side strips hold no cells.
set pin_sides {
  hit_* bottom fixed
  cfg_* left fixed
  throttle_* left fixed
  uplink_* top fixed
  clk_* top fixed
  rst_* top fixed
  scan_* right:1400-1900 free
  test_mode right:1400-1900 free
}

# Port registers
# Each register whose only driver or load is a port stands in a strip behind
# its pin, fixed from the floorplan on. Left to placement, the throttle
# registers sat beside the predictor up to 2 mm from their west pins, on
# clock leaf nets that ran across the die.
# uplink_ready's register stays with placement, beside the framer logic that
# it feeds below the pool banks: in the strip, with the gap between the banks
# kept free of logic, it was the one register there on the ungated core
# clock, and the tree builder hung it on a leaf 301 um away (R33's
# clock-tree stage).
set west_pin_span {1400.0 1900.0}
set west_strip_offset 12.0
set north_strip_columns 4
set port_register_groups {
  west {u_throttle_output.throttle_mask* u_config_decoder.word_link* u_config_decoder.valid_link_reg}
  north {u_uplink_framer.uplink_data* u_uplink_framer.uplink_valid_reg u_uplink_framer.uplink_marker_reg}
}

# Clock tree
# The partitions' clock pins are reached at the block's insertion delay less
# the routed partition's own (clock.tcl), so that with the partition's own
# tree every register of the block sees clock_insertion.
# The pool banks are clocked bank_offset earlier than the block's registers.
set clock_insertion 5.1
set bank_offset 0.9
set clock_chain_cell sg13g2_buf_2
# Delay of one chain buffer in front of a clock gate at the slow corner
set gate_delay_step 0.08
# Farthest a sink may stand from its tree buffer
set clock_leaf_reach 150.0
set htree_cell sg13g2_buf_8
# Each leaf drives one partition clock pin. The placed partition's abstract
# loads its clk_core pin with the whole unbuffered clock net, 5.4 pF.
set htree_leaf_cell sg13g2_buf_16
set htree_repeater_distance 300.0
set cts_buffers {sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
# The register taps stay outside the tree builder's buffer list
set clock_tap_cell sg13g2_buf_16
# The link registers stand at the west edge and in the east half
set split_register_clocks {clk_link}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Legalization after hold repair left 17 ps of hold at the slow corner with
# a margin of 0.05 ns
set hold_margin 0.08
