# Hand-off constraints timed alone

# Stop on a missing setting
foreach name {LEVEL MODE CORNER OUT_FILE PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_handoff_sdc: cannot run: $name is not set"
    exit 2
  }
}

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT_FILE)
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}
set session "$level $mode $corner"

# Cell and SRAM views of each corner, the files that sign-off reads
set cell_lib_dir /opt/orfs/flow/platforms/ihp-sg13g2/lib
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set cell_lib_dir $::env(PLATFORM_DIR)/lib
}
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Fail plainly on a missing input
proc input {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

# Run a reading step and fail on any warning it prints, since a constraint
# or parasitic that the timer dropped would change the slack compared
proc read_cleanly {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
  }
  if {$status} {
    error $result
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      error "reading stopped on: $line"
    }
  }
}

# Port groups of the stand-alone file: each port delay command's ports, the
# -max and -min lines of one command being one group, with the comment
# heading above it
proc port_groups {path} {
  set channel [open [input $path]]
  set text [read $channel]
  close $channel
  set groups {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^# (\S.*)$} $line -> heading]} {
      set section $heading
      continue
    }
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay -clock (\S+) -(?:max|min) -?[0-9.]+ (\[get_ports .*\])$} $line -> direction clock query]} {
      error "unread port delay in $path: $line"
    }
    set key [list $direction $clock $query]
    if {![dict exists $groups $key]} {
      dict set groups $key $section
    }
  }
  if {[dict size $groups] == 0} {
    error "no port delays in $path"
  }
  return $groups
}

# Worst path at every endpoint on one side, as {endpoint {slack startpoint}}
proc endpoint_paths {side} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "unreadable $side slack $slack"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    if {![dict exists $found $endpoint] || $slack < [lindex [dict get $found $endpoint] 0]} {
      dict set found $endpoint [list $slack $startpoint]
    }
  }
  return $found
}

if {[catch {
  source scripts/annotation.tcl
  sta::set_thread_count 1

  # Read the cells, the banks and, at the top, the partition's timing model
  if {![dict exists $corner_views $corner]} {
    error "no views for corner $corner"
  }
  lassign [dict get $corner_views $corner] cell_view macro_view
  read_cleanly {
    read_liberty [input $cell_lib_dir/$cell_view.lib]
    foreach macro $macros {
      read_liberty [input $sram_lib_dir/${macro}_$macro_view.lib]
    }
    if {$level eq "toa_top"} {
      read_liberty [input $views_dir/toa_partition/toa_partition_$corner.lib]
    }
  }

  # Read the level's netlist, parasitics and stand-alone constraints
  read_cleanly {
    read_verilog [input $views_dir/$level/$level.v]
    link_design $level
    read_spef [input $views_dir/$level/${level}_$corner.spef]
  }
  check_annotation check_handoff_sdc
  set sdc $views_dir/$level/${level}_${mode}_$corner.sdc
  read_cleanly {
    read_sdc [input $sdc]
  }
  puts "check_handoff_sdc: $session read $sdc"

  # Write each port group with its ports, then every endpoint's worst path
  file mkdir [file dirname $out_file]
  set out [open $out_file.part w]
  puts $out [join [list session $level $mode $corner $sdc] "\t"]
  set index 0
  dict for {key section} [port_groups $sdc] {
    lassign $key direction clock query
    set ports [lsort -dictionary [lmap port [uplevel #0 [string range $query 1 end-1]] {get_full_name $port}]]
    if {[llength $ports] == 0} {
      error "$query matches no port"
    }
    puts $out [join [list group [incr index] $direction $clock $section [join $ports " "]] "\t"]
  }
  foreach side {max min} {
    set paths [endpoint_paths $side]
    dict for {endpoint path} $paths {
      lassign $path slack startpoint
      puts $out [join [list path $side $endpoint [format %.6f $slack] $startpoint] "\t"]
    }
    puts "check_handoff_sdc: $session $index port groups, [dict size $paths] $side endpoints"
  }
  close $out
  file rename -force $out_file.part $out_file
  puts "check_handoff_sdc: $session wrote $out_file"
} error]} {
  puts "check_handoff_sdc: $session cannot run: $error"
  exit 2
}
exit 0
