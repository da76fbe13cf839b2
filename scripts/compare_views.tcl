# Partition timing models against flat timing

set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
  set mode $::env(MODE)
}
set signoff_dir $::env(FLAT_DIR)
set views_dir build/toa_partition/abstract_final
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}
set limit 0.020
set spef_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set cell_lib_dir $::env(PLATFORM_DIR)/lib
} else {
  set cell_lib_dir /opt/orfs/flow/platforms/ihp-sg13g2/lib
}
set work_dir $signoff_dir/compare_$mode

# Fail plainly on a missing input
proc input {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

# Return the worst slack of the paths through a pin, or an empty string
# where none is timed. The pin's own slack property reads up to 0.4 ns
# optimistic for hold in the flat view, so every pin takes a path search.
proc worst_slack_through {pin delay} {
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# One timing session: a corner of one view, each boundary pin's setup and
# hold slack written to a file
if {[info exists ::env(COMPARE_VIEW)]} {
  set view $::env(COMPARE_VIEW)
  set corner $::env(COMPARE_CORNER)
  set spef_name [dict get $spef_names $corner]
  if {[catch {
    # Read the corner's cells and banks, and the models in the models' view
    read_liberty [input $cell_lib_dir/sg13g2_stdcell_$spef_name.lib]
    foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
      read_liberty [input $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib]
    }
    if {$view eq "models"} {
      read_liberty [input $views_dir/toa_partition_$corner.lib]
    } else {
      read_verilog [input $signoff_dir/toa_partition/layout/final.v]
    }
    read_verilog [input $signoff_dir/toa_top/layout/final.v]
    link_design toa_top

    # Read the top's parasitics, or both levels' joined at the partition pins
    set top_spef [input $signoff_dir/toa_top/parasitics/$spef_name.spef]
    if {$view eq "models"} {
      read_spef $top_spef
    } else {
      set merged $work_dir/$spef_name.spef
      if {[catch {exec python3 scripts/merge_spef.py $top_spef [input $signoff_dir/toa_partition/parasitics/$spef_name.spef] \
                    [join $partitions ,] $merged} message]} {
        error "merge_spef: $message"
      }
      read_spef $merged
    }
    set clock_tree_built 1
    # Count the flat view's port budgets from the registers that the models'
    # view chose at this corner
    if {$view eq "flat"} {
      set channel [open [input $work_dir/references.$corner]]
      foreach {clock pin} [read $channel] {
        set ::port_reference_$clock $pin
      }
      close $channel
    }
    read_sdc [input constraints/toa_top_$mode.sdc]
    if {$view eq "models"} {
      set channel [open $work_dir/references.$corner w]
      foreach clock {clk_core clk_link} {
        set reference [at_mean_arrival $clock]
        set index [lsearch $reference -reference_pin]
        if {$index < 0} {
          error "at_mean_arrival $clock gave no reference pin: $reference"
        }
        puts $channel [list $clock [get_full_name [lindex $reference [expr {$index + 1}]]]]
        puts "compare_views: $mode $view $corner counts $clock's port budgets from [get_full_name [lindex $reference [expr {$index + 1}]]]"
      }
      close $channel
    }
    if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
      source $::env(EDIT)
    }
    puts "compare_views: $mode $view $corner loaded"

    # Take the worst path through each pin, setup and hold
    set out [open $work_dir/$view.$corner.tsv w]
    set pins 0
    foreach partition $partitions {
      set cell [get_cells $partition]
      foreach pin [get_pins -of_objects $cell] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
          continue
        }
        # Leave out clock pins, whose paths in the models' view start at
        # the model's clock arcs
        if {$direction eq "input" && $view eq "models"} {
          set ends [list $pin]
        } elseif {$direction eq "input"} {
          set ends [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
        } else {
          set ends {}
        }
        set clock_pin 0
        foreach end $ends {
          if {[llength [get_property $end clocks]] > 0} {
            set clock_pin 1
          }
        }
        if {$clock_pin} {
          puts $out [join [list $name clock "" ""] "\t"]
        } else {
          puts $out [join [list $name $direction [worst_slack_through $pin max] [worst_slack_through $pin min]] "\t"]
        }
        if {[incr pins] % 500 == 0} {
          puts "compare_views: $mode $view $corner $pins pins"
        }
      }
    }
    close $out
    puts "compare_views: $mode $view $corner wrote $pins pins"
  } error]} {
    puts "compare_views: $mode $view $corner cannot run: $error"
    exit 2
  }
  exit 0
}

# Wait for one session and fail on its failure
proc wait_session {view corner channel} {
  global mode work_dir
  if {[catch {close $channel}]} {
    set log [open $work_dir/$view.$corner.log]
    set lines [split [string trim [read $log]] "\n"]
    close $log
    error "the $view at $corner failed: [lindex $lines end]"
  }
  puts "compare_views: $mode the $view at $corner is done"
}

# Read one session's slacks as a dictionary by pin
proc read_slacks {path} {
  set slacks [dict create]
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] pin direction max min
    dict set slacks $pin [list $direction $max $min]
  }
  close $channel
  if {[dict size $slacks] == 0} {
    error "no pins in $path"
  }
  return $slacks
}

if {[catch {
  file mkdir $work_dir

  # Run the four sessions, the models' two first and then the flat two; a
  # view named in REUSE keeps the slacks of its last run
  set reuse {}
  if {[info exists ::env(REUSE)]} {
    set reuse $::env(REUSE)
  }
  # The models go first, since the flat sessions take their port budgets'
  # reference registers
  set runs {}
  foreach {view corner} {models slow models fast flat slow flat fast} {
    if {$view in $reuse} {
      input $work_dir/$view.$corner.tsv
      puts "compare_views: $mode reusing the $view at $corner"
      continue
    }
    if {$view eq "flat" && [lsearch -exact $runs models] >= 0} {
      foreach {done_view done_corner done_channel} $runs {
        wait_session $done_view $done_corner $done_channel
      }
      set runs {}
    }
    if {[llength $runs] == 9} {
      set runs [lassign $runs done_view done_corner done_channel]
      wait_session $done_view $done_corner $done_channel
    }
    file delete $work_dir/$view.$corner.tsv
    set ::env(COMPARE_VIEW) $view
    set ::env(COMPARE_CORNER) $corner
    puts "compare_views: $mode timing the $view at $corner"
    lappend runs $view $corner [open "|sta -no_init -exit [info script] >& $work_dir/$view.$corner.log" w]
  }
  foreach {view corner channel} $runs {
    wait_session $view $corner $channel
  }

  # Compare every boundary pin's slacks, setup and hold at both corners
  set misses 0
  set one_sided 0
  foreach corner {slow fast} {
    set models [read_slacks $work_dir/models.$corner.tsv]
    set flat [read_slacks $work_dir/flat.$corner.tsv]
    foreach check {setup hold} index {1 2} {
      set rows {}
      dict for {pin values} $flat {
        if {![dict exists $models $pin]} {
          error "$pin is missing from the models' view"
        }
        set flat_slack [lindex $values $index]
        set model_slack [lindex [dict get $models $pin] $index]
        if {$flat_slack eq "" && $model_slack eq ""} {
          continue
        }
        if {$flat_slack eq "" || $model_slack eq ""} {
          if {[incr one_sided] <= 10} {
            puts [format "compare_views: %s %-5s %-5s %-44s timed in one view only (flat %s, models %s)" \
              $mode $corner $check $pin $flat_slack $model_slack]
          }
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        lappend rows [list $pin [lindex $values 0] $flat_slack $model_slack $difference [expr {abs($difference)}]]
      }
      if {[llength $rows] == 0} {
        error "no boundary pin timed for $check at $corner"
      }
      set rows [lsort -real -decreasing -index 5 $rows]
      set over 0
      foreach row $rows {
        if {[lindex $row 5] > $limit} {
          incr over
        }
      }
      set flat_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
      set model_worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
      puts [format "compare_views: %s %-5s %-5s %4d pins, worst slack flat %.3f models %.3f, %d differ by more than %.3f ns" \
        $mode $corner $check [llength $rows] $flat_worst $model_worst $over $limit]
      foreach row [lrange $rows 0 4] {
        lassign $row pin direction flat_slack model_slack difference
        puts [format "compare_views: %s %-5s %-5s   %-44s %-6s flat %7.3f models %7.3f difference %+.3f" \
          $mode $corner $check $pin $direction $flat_slack $model_slack $difference]
      }
      incr misses $over
    }
  }
} error]} {
  puts "compare_views: $mode cannot run: $error"
  exit 2
}

if {$misses > 0 || $one_sided > 0} {
  puts "compare_views: $mode FAIL, $misses pin slacks differ by more than $limit ns, $one_sided timed in one view only"
  exit 1
}
puts "compare_views: $mode PASS, every boundary pin's slack within $limit ns of flat timing"
exit 0
