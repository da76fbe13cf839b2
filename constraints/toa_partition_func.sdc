# Link-group partition, functional mode

# Clocks
# The link clock is the core clock divided by three outside the block, rising
# edges aligned. 24.999 ns keeps the timer's edges aligned where 3 x 8.333 would
# drift by rounding. Both clocks are timed together, with no clock groups.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_link -period 24.999 [get_ports clk_link]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The top drives the two ports from trees of its own that share no buffer
# below the block's clock ports, and the link-to-core register pairs here
# (hit_data from each link's input register) run straight from Q to D. Flat
# timing derates each top tree apart, about a tenth of the top's 2.4 ns at the
# slow corner, and adds whatever offset the top leaves between the two pins,
# where this level times both at one arrival: in R24, flat hold missed by
# 54 ps on those pairs while this level met it. Paths between the two clocks
# therefore hold with 0.3 ns more.
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_link] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_core] -to [get_clocks clk_link]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode low, so the reset synchronizers drive their flop outputs.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every flop takes its functional data and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views leave the clock ports undriven, because write_timing_model would
# otherwise count the driving cell into every arc of the model.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::timing_model_views] || !$::timing_model_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_link}]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_link]

# Every partition output leaves a flop and every input enters one, and the top
# registers both ends, so each port path is register to register across the
# levels. Of the core period, 8.333 ns less 0.25 ns of uncertainty and the
# 0.4 ns of derate on the delays that the two levels do not share leaves
# 7.68 ns. An output keeps 2.5 ns from its flop's clock to the pin (clock to
# output and one buffer, with room for the tree), and the top gets the other
# 5.2 ns for up to 3.5 mm of wire to the predictor or the merger. An input keeps
# 2.0 ns from the pin to its flop, and the top's launching flop and wire get 5.7 ns.
set core_inputs [get_ports {cfg_* throttle_mask[*] spill_credit slice_req_* slice_credit rst_core_n scan_in[*]}]
set core_outputs [get_ports {fill_* group_hit[*] spill_valid spill_mark spill_pair spill_data[*] spill_slice[*] spill_epoch[*] spill_region[*] slice_rsp_* slice_data* scan_out[*]}]

# Core ports from and to the top's registers
# scan_in and scan_out carry no function in this mode; they are timed as core
# ports so that no path through them is left without a bound.
set_input_delay {*}$core -max 6.333 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 5.833 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Hit links from the top's south-edge buffers
# The block's own budget is 11 ns at its port; the top's two-row strip of
# buffers and the short wire to these pins take another 1.0 ns.
set link_inputs [get_ports {hit_data[*] hit_valid[*] rst_link_n}]
set_input_delay {*}$link -max 12.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
