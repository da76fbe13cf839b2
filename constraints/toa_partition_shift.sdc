# Link-group partition, scan shift mode

# Clocks
# In shift the top's clock muxes put both trees on the scan clock, so the scan
# clock enters this partition on both of its clock ports.
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_link}]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold test_mode high, so the reset pins pass straight through the
# synchronizers and shifted data never reaches a reset network.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every flop takes its scan data and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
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
set scan [at_mean_arrival clk_scan]

# Every port, 16 ns each way
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 16.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 16.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]
