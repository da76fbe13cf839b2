# Worst slack of the top's port register paths

source flow/lib/common.tcl
source flow/toa_top/setup.tcl

set database $::env(DATABASE)
set corner $::env(CORNER)
set ::clock_tree_built 1
load_stage $database $corner $sdc_func
set_propagated_clock [all_clocks]

# Extract routed wires; estimate placed ones
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne ""} {
  source flow/lib/extract.tcl
  annotate_extracted $::env(RCX_RULES) [file rootname $::env(OUT)].spef
} else {
  estimate_parasitics -placement
}

# Report each group's worst setup and hold slack
# Each group is the D side of one strip's registers and their port side.
set groups [dict create \
  throttle_d [list -to [get_pins {u_throttle_output.throttle_mask*_reg/D}]] \
  throttle_port [list -to [get_ports {throttle_mask[*]}]] \
  cfg_port [list -from [get_ports {cfg_data[*] cfg_valid}]] \
  cfg_q [list -from [get_pins {u_config_decoder.word_link*_reg/CLK u_config_decoder.valid_link_reg/CLK}]] \
  uplink_d [list -to [get_pins {u_uplink_framer.uplink_data*_reg/D u_uplink_framer.uplink_valid_reg/D u_uplink_framer.uplink_marker_reg/D}]] \
  uplink_port [list -to [get_ports {uplink_data[*] uplink_valid uplink_marker}]] \
  uplink_ready [list -from [get_ports uplink_ready]]]
set channel [open $::env(OUT) w]
puts $channel "group,corner,setup_ns,hold_ns"
dict for {group selection} $groups {
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "port_path_slack: no $delay path for $group"
    }
    lappend figures [format %.3f [get_property [lindex $ends 0] slack]]
  }
  puts "port_path_slack: $group $corner setup [lindex $figures 0] hold [lindex $figures 1] ns"
  puts $channel [join [list $group $corner {*}$figures] ,]
}
close $channel
