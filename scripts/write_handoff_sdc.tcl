# Stand-alone hand-off constraints

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set database build/$level/6_final.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
  set database $::env(DATABASE)
}
set session "$level $mode $corner"

# The timer's SDC commands, each recorded as the committed file runs it
set constraint_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency
  set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock set_resistance
  set_sense set_timing_derate set_units set_wire_load_mode set_wire_load_model
}

# Fail plainly on a missing input
proc input {path} {
  if {![file exists $path]} {
    error "no $path"
  }
  return $path
}

# Name a list of timer objects as an SDC query; ports of a bus that all
# take the same setting are written as BUS[*]
proc object_query {objects} {
  set kind [lsort -unique [lmap object $objects {regsub {^_[0-9a-f]+_p_} $object ""}]]
  if {[llength $kind] != 1} {
    error "mixed objects in one argument: $kind"
  }
  set names [lsort -dictionary [lmap object $objects {get_full_name $object}]]
  switch $kind {
    Port {
      set buses [dict create]
      set singles {}
      foreach name $names {
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
          dict lappend buses $bus $bit
        } else {
          lappend singles $name
        }
      }
      set patterns $singles
      dict for {bus bits} $buses {
        if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
          lappend patterns "$bus\[*\]"
        } else {
          foreach bit $bits {
            lappend patterns "$bus\[$bit\]"
          }
        }
      }
      set patterns [lsort -dictionary $patterns]
      if {[llength $patterns] == 1 && ![string match {*\[*} $patterns]} {
        return "\[get_ports $patterns\]"
      }
      return "\[get_ports {[join $patterns]}\]"
    }
    Pin {
      return "\[get_pins [list $names]\]"
    }
    Clock {
      return "\[get_clocks [list [lmap clock $objects {get_name $clock}]]\]"
    }
    Instance {
      return "\[get_cells [list $names]\]"
    }
    Net {
      return "\[get_nets [list $names]\]"
    }
    LibertyCell {
      return "\[get_lib_cells [list [lmap cell $objects {get_name $cell}]]\]"
    }
    default {
      error "no query for $kind objects"
    }
  }
}

# Keep one constraint as the committed file sets it, its timer objects
# named, under the label of the committed file's section
set records {}
set recording 0
set section_label ""
proc record_constraint {command arguments} {
  global records recording section_label
  if {$recording} {
    return [uplevel 1 [list ::handoff_original::$command {*}$arguments]]
  }
  set words {}
  set reference ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      incr index
      set reference [get_full_name [lindex $arguments $index]]
      continue
    }
    if {[llength $word] > 0 && [regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]]} {
      lappend words [list query [object_query $word]]
    } else {
      lappend words [list word $word]
    }
  }
  set recording 1
  try {
    set result [uplevel 1 [list ::handoff_original::$command {*}$arguments]]
  } finally {
    set recording 0
  }
  lappend records [list $section_label $command $words $reference]
  return $result
}

# Read the committed constraints one command at a time, as read_sdc would,
# keeping each command's section label: the first line of the comment block
# above it when that line is a short heading
proc read_committed {path} {
  global section_label
  set channel [open $path]
  set text [read $channel]
  close $channel
  set command ""
  set comment {}
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {$command eq ""} {
      if {[string index $trimmed 0] eq "#"} {
        lappend comment [string trim [string range $trimmed 1 end]]
        continue
      }
      if {$trimmed eq ""} {
        set comment {}
        continue
      }
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set heading [lindex $comment 0]
    if {$heading ne "" && [llength $heading] <= 8 && ![regexp {[.;:]} $heading]} {
      set section_label $heading
    }
    uplevel #0 $command
    set command ""
    set comment {}
  }
  if {$command ne ""} {
    error "$path ends inside a command"
  }
}

# Give a delay of the committed file as a plain number from the ideal clock
# edge. A delay with a reference pin counts from that pin's clock arrival:
# the timer takes the late arrival for -max and the early one for -min, and
# moves an input's launch and an output's capture by it.
proc referred_delay {command value side reference} {
  set arrival [get_property [get_pins $reference] arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $reference"
  }
  if {$command eq "set_input_delay"} {
    return [expr {$value + $arrival}]
  }
  return [expr {$value - $arrival}]
}

if {[catch {
  source flow/lib/common.tcl
  source flow/lib/extract.tcl
  source scripts/annotation.tcl
  source flow/$level/setup.tcl
  set_thread_count 1

  # Load the final database with the corner's Liberty and extracted parasitics
  read_kit $corner
  read_db [input $database]
  rename_instance_named_nets
  read_spef [input $views_dir/$level/${level}_$corner.spef]
  check_annotation write_handoff_sdc
  puts "write_handoff_sdc: $session loaded $database"

  # Read the committed constraints with their clock trees built, recording
  # every constraint they set
  namespace eval ::handoff_original {}
  foreach command $constraint_commands {
    rename ::$command ::handoff_original::$command
    proc ::$command {args} "record_constraint $command \$args"
  }
  set ::clock_tree_built 1
  read_committed [input constraints/${level}_$mode.sdc]
  puts "write_handoff_sdc: $session read constraints/${level}_$mode.sdc, [llength $records] constraints"

  # Name the commit and run of the views
  set channel [open [input $views_dir/MANIFEST]]
  set manifest [split [string trim [read $channel]] "\n"]
  close $channel
  set commit ""
  set run ""
  set changed ""
  foreach line $manifest {
    regexp {^commit (\S+)} $line -> commit
    regexp {^run (.+)} $line -> run
    regexp {^changed files: (.+)} $line -> changed
  }
  if {$commit eq "" || $run eq ""} {
    error "$views_dir/MANIFEST names no commit or run"
  }

  # Write the constraints, section by section, with every port delay as a
  # plain number
  set references [dict create]
  set lines {}
  set last_label ""
  foreach record $records {
    lassign $record label command words reference
    if {$label ne $last_label} {
      if {[llength $lines] > 0} {
        lappend lines ""
      }
      lappend lines "# $label"
      set last_label $label
    }
    set text $command
    if {$reference ne ""} {
      if {$command ni {set_input_delay set_output_delay}} {
        error "$command has a reference pin"
      }
      set clock ""
      set sides {}
      set value ""
      set target ""
      foreach item $words {
        lassign $item kind word
        if {$kind eq "query"} {
          set target $word
        } elseif {$word eq "-clock"} {
          set clock next
        } elseif {$clock eq "next"} {
          set clock $word
        } elseif {$word in {-max -min}} {
          lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word] && $value eq ""} {
          set value $word
        } else {
          error "$command with a reference pin takes no $word here"
        }
      }
      if {$clock eq "" || $value eq "" || $target eq ""} {
        error "$command with a reference pin lacks its clock, value or ports"
      }
      if {[llength $sides] == 0} {
        set sides {max min}
      }
      dict set references $clock $reference
      foreach side $sides {
        lappend lines [format "%s -clock %s -%s %.4f %s" $command $clock $side \
          [referred_delay $command $value $side $reference] $target]
      }
      continue
    }
    foreach item $words {
      lassign $item kind word
      if {$kind eq "query"} {
        append text " $word"
      } else {
        append text " [list $word]"
      }
    }
    lappend lines $text
  }

  # Header: the views' commit and run, and how the port delays were derived
  set out [open $views_dir/$level/${level}_${mode}_$corner.sdc w]
  puts $out "# $level constraints, $mode mode, $corner corner"
  puts $out ""
  puts $out "# Commit $commit, run $run."
  puts $out "# Timed on the final layout of that run with the parasitics of ${level}_$corner.spef."
  if {$changed ne "none"} {
    puts $out "# The views were made from changed files and do not match the commit."
  }
  puts $out "# The port budgets count from the clock arrival at the register nearest the"
  puts $out "# mean of the registers' arrivals at this corner, with the derates below. Each"
  puts $out "# input delay adds that register's late arrival to its -max budget and its early"
  puts $out "# arrival to its -min budget, and each output delay subtracts them, so every"
  puts $out "# delay counts from the ideal clock edge with propagated clocks. Times in ns,"
  puts $out "# capacitance in pF."
  puts $out "# Reference registers, late and early arrival:"
  dict for {clock reference} $references {
    puts $out [format "#   %-9s %s %.4f %.4f" $clock $reference \
      [get_property [get_pins $reference] arrival_max_rise] [get_property [get_pins $reference] arrival_min_rise]]
  }
  puts $out ""
  puts $out [join $lines "\n"]
  close $out
  puts "write_handoff_sdc: $session wrote $views_dir/$level/${level}_${mode}_$corner.sdc"
} error]} {
  puts "write_handoff_sdc: $session cannot run: $error"
  exit 1
}
exit 0
