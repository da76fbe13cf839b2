# Dandelion-TOA block, functional mode

# Clocks
# The link clock is the core clock divided by three outside the block, rising
# edges aligned. 24.999 ns keeps the timer's edges aligned where 3 x 8.333 would
# drift by rounding. Both clocks are timed together, with no clock groups.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_link -period 24.999 [get_ports clk_link]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode low, so the clock muxes pass the functional clocks and the
# reset synchronizers drive their flop outputs. clk_scan then reaches no register.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every flop takes its functional data and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold clk_scan low: the tester's clock is quiet in functional operation, and
# the muxes deselect it in any case.
set_case_analysis 0 [get_ports clk_scan]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
# A timing session may name the reference clock pins instead (the variables
# port_reference_clk_core and port_reference_clk_link), so that the top timed
# flat and timed with the partition's models counts from the same register:
# flat, the mean falls among the partitions' own registers.
source /opt/signoff/sdc.tcl
foreach {name clock} {core clk_core link clk_link} {
  if {[info exists ::port_reference_$clock]} {
    set $name [list -clock $clock -reference_pin [get_pins [set ::port_reference_$clock]]]
  } else {
    set $name [at_mean_arrival $clock]
  }
}

# Hit links, south edge
set hit_inputs [get_ports {hit_data[*] hit_valid[*]}]
set_input_delay {*}$link -max 11.0 $hit_inputs
set_input_delay {*}$link -min 0.0 $hit_inputs

# Configuration and throttle masks, west edge
set cfg_inputs [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$link -max 12.0 $cfg_inputs
set_input_delay {*}$link -min 0.0 $cfg_inputs
set_output_delay {*}$link -max 10.0 [get_ports {throttle_mask[*]}]
set_output_delay {*}$link -min 0.0 [get_ports {throttle_mask[*]}]

# Uplink, north edge
# The framer's load register sits in the pad ring across the die.
set_input_delay {*}$core -max 5.4 [get_ports uplink_ready]
set_input_delay {*}$core -min 0.0 [get_ports uplink_ready]
set uplink_outputs [get_ports {uplink_data[*] uplink_valid uplink_marker}]
set_output_delay {*}$core -max 5.4 $uplink_outputs
set_output_delay {*}$core -min 0.0 $uplink_outputs

# Resets, north edge
# Each reset enters its own domain's synchronizer; half a period is left to
# the chip's reset distribution.
set_input_delay {*}$core -max 4.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$link -max 12.0 [get_ports rst_link_n]
set_input_delay {*}$link -min 0.0 [get_ports rst_link_n]

# Scan ports, east edge
# They carry no function in this mode; they are timed on the core clock so that
# no path through them is left without a bound. The outside keeps 2 ns, because
# chains 0 to 11 leave u_partition_0 at the far west end of the die.
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
