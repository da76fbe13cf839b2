# Derate and boundary slew in a timing model

source flow/lib/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Load the corner as the abstract step did, without input drivers
# Each input's checks are tabled against the slew at its pin, which the top's
# own driver and wire set, so no driving cell may stand in front of the port.
# The constraint file's derates are kept to be switched off and on again.
set corner $::env(CORNER)
set timing_model_views 1
set ::clock_tree_built 1
set ::sdc_derates {}
rename set_driving_cell sdc_set_driving_cell
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell {args} {}
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  sdc_set_timing_derate {*}$args
}
load_stage $out_dir/$::env(STAGE).odb $corner $sdc_func
rename set_driving_cell {}
rename set_timing_derate {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_timing_derate set_timing_derate
if {[llength $::sdc_derates] == 0} {
  error "model_derate: $sdc_func sets no derate"
}

# Read back the extraction of the abstract step
source flow/lib/extract.tcl
rename_instance_named_nets
read_corner_spefs $out_dir/$::env(VIEWS)_$corner.spef
set_clock_latency -source 0 [all_clocks]

set model $out_dir/$::env(VIEWS)/${design}_$corner.lib
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
if {[lsearch -regexp $lines {comment\s*:\s*"derated"}] >= 0} {
  error "model_derate: $model is already derated; write it again with flow/abstract.tcl"
}

# Find the clock ports, by which the model's arcs name their clocks
set clock_ports {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  if {$source ne [get_name $clock]} {
    error "model_derate: clock [get_name $clock] is defined on $source"
  }
  lappend clock_ports [get_ports $source]
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Worst arrival at each output by launching clock and edge, in seconds
proc output_arrivals {} {
  global outputs
  set arrivals [dict create]
  foreach port $outputs {
    foreach clock [all_clocks] {
      foreach rf {rise fall} {
        foreach path [find_timing_paths -from $clock -${rf}_to $port -path_delay max -group_path_count 1] {
          dict set arrivals [list [get_full_name $port] [get_name $clock] $rf] [$path data_arrival_time]
        }
      }
    }
  }
  return $arrivals
}

# Setup and hold margin of each input against each capturing clock, as
# write_timing_model defines them: the worst over every endpoint, hold too
proc input_margins {} {
  global data_inputs
  set margins [dict create]
  foreach port $data_inputs {
    foreach rf {rise fall} {
      foreach delay {max min} check {setup hold} {
        foreach path [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[[$path target_clk_edge] transition] ne "^"} {
            error "model_derate: [get_full_name $port] is captured on a falling edge"
          }
          # Take the data delay from the path's own points: the path end's
          # arrival also holds the launching edge's offset between clocks
          set points [get_property $path points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set clock_delay [expr {[$path target_clk_delay] * 1e9}]
          set check_margin [expr {[$path margin] * 1e9}]
          if {$check eq "setup"} {
            set margin [expr {$data - $clock_delay + $check_margin}]
          } else {
            set margin [expr {$clock_delay - $data + $check_margin}]
          }
          set key [list [get_full_name $port] [get_name [$path target_clk]] $check $rf]
          if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
            dict set margins $key $margin
          }
        }
      }
    }
  }
  return $margins
}

proc set_derates {factor} {
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side $kind $factor
    }
  }
}

# Measure the outputs' shift from the clock pins' slew
# Every partition clock pin is driven by a sg13g2_buf_16 leaf of the top's
# tree. The abstract step leaves the clock ports undriven, and the ideal edge
# there makes every clock-to-output arc 17 ps short at the slow corner. The
# derates stay off here, because the top derates these arcs itself.
set_derates 1.0
set undriven [output_arrivals]
set_driving_cell -lib_cell sg13g2_buf_16 -pin X $clock_ports
set driven [output_arrivals]
set output_shift [dict create]
dict for {key arrival} $driven {
  if {![dict exists $undriven $key]} {
    error "model_derate: no path to [lindex $key 0] from [lindex $key 1] with an undriven clock"
  }
  dict set output_shift $key [expr {($arrival - [dict get $undriven $key]) * 1e9}]
}
puts "model_derate: $corner clock pin slew shifts [dict size $output_shift] output arcs by up to\
  [format %.4f [tcl::mathfunc::max {*}[dict values $output_shift]]] ns"

# Measure the inputs' margins with derates, one table point per slew
# write_timing_model leaves out set_timing_derate, and the top cannot derate a
# check arc, so each margin is measured here with the constraint file's derates.
foreach arguments $::sdc_derates {
  set_timing_derate {*}$arguments
}
set slews {0.02 0.1 0.25 0.5 1.0 1.6}
set tables [dict create]
foreach slew $slews {
  set_input_transition $slew $data_inputs
  dict for {key margin} [input_margins] {
    dict lappend tables $key $margin
  }
  puts "model_derate: $corner input margins at a slew of $slew ns"
}
dict for {key values} $tables {
  if {[llength $values] != [llength $slews]} {
    error "model_derate: [lindex $key 0] has a [lindex $key 2] path to [lindex $key 1] at some slews only"
  }
}

# Rewrite the model's arcs
# Checks become tables over the input pin's slew; clock-to-output delays
# take the shift of their clock and edge.
set index [join $slews ", "]
set out {}
set pin ""
set related ""
set type ""
set table ""
set shift ""
set template 0
set checks 0
set shifted 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent rf]} {
    if {$type ni {setup_rising hold_rising}} {
      error "model_derate: $pin has a $type arc"
    }
    set check [dict get {setup_rising setup hold_rising hold} $type]
    set key [list $pin $related $check $rf]
    if {![dict exists $tables $key]} {
      error "model_derate: no $check path from $pin to $related"
    }
    set line "${indent}${rf}_constraint(input_slew) \{"
    set table [format "%s  index_1(\"%s\");\n%s  values(\"%s\");" $indent $index $indent \
      [join [lmap value [dict get $tables $key] {format %.5f $value}] ", "]]
    incr checks
  } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
    set line $table
    set table ""
  } elseif {$type eq "rising_edge" && [regexp {^(\s*)cell_(rise|fall)\(} $line -> indent rf]} {
    set key [list $pin $related $rf]
    if {![dict exists $output_shift $key]} {
      error "model_derate: no path from $related to $pin"
    }
    set shift [dict get $output_shift $key]
  } elseif {$shift ne "" && [regexp {^(\s*)values\("([^"]*)"\)} $line -> indent values]} {
    set line [format "%svalues(\"%s\");" $indent \
      [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ","]]
    set shift ""
    incr shifted
  } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"derated\";"
  } elseif {!$template && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
    lappend out "  lu_table_template(input_slew) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$index\");" "  \}"
    set template 1
  }
  lappend out $line
}
if {$checks != [dict size $tables]} {
  error "model_derate: $model has $checks check arcs where [dict size $tables] were measured"
}
if {$checks == 0 || $shifted == 0} {
  error "model_derate: $model has $checks check arcs and $shifted output arcs"
}
set channel [open $model w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "model_derate: rewrote $model, $checks check tables over input slew, $shifted output arcs shifted"
