# Kit setup shared by every stage

# Pin the thread count so that each run repeats exactly
set_thread_count 6

# Pin the thread count of a routing stage: the level's route_threads where
# its setup names one, else the stage's own count. The top's routing stages
# run after the partition's, with the machine to themselves.
proc stage_threads {count} {
  if {[info exists ::route_threads]} {
    set count $::route_threads
  }
  set_thread_count $count
  puts "threads: $count"
}

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell timing views: the kit flow platform's, which sign-off reads (cell
# Liberty revision 0.1.3; libs.ref holds 0.1.4, whose pin capacitance ranges
# differ). With libs.ref's, the routed partition's worst setup path read
# 0.1 ns apart from sign-off's on the same parasitics.
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set cell_lib_dir $::env(PLATFORM_DIR)/lib
} else {
  set cell_lib_dir /opt/orfs/flow/platforms/ihp-sg13g2/lib
}
set kit_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Read technology, cells, SRAMs and hardened blocks
proc read_kit {corner} {
  global kit_dir cell_lib_dir kit_corners macros blocks
  set ::stage_corners [list $corner]
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  lassign [dict get $kit_corners $corner] cell_view macro_view
  read_liberty $cell_lib_dir/$cell_view.lib
  foreach macro $macros {
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
  }
  foreach {block views} $blocks {
    read_liberty [dict get $views $corner]
  }
}

# LEF files of the level, technology first
proc kit_lefs {} {
  global kit_dir macros blocks
  set lefs [list $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  foreach macro $macros {
    lappend lefs $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  foreach {block views} $blocks {
    lappend lefs [dict get $views lef]
  }
  return $lefs
}

# Wire capacitance of each corner against the extraction rules' nominal:
# maximum at slow and minimum at fast, the sign-off's parasitic corners (its
# exported SPEF carries C_UNIT 1.12 PF at slow and 0.88 PF at fast). Without
# it the flow read setup 0.10 ns better than sign-off on the routed partition.
set kit_cap_scale {slow 1.12 typ 1.0 fast 0.88 default 1.0}

# Slew and capacitance margins of every repair on estimated wires
# Routed, the partition's bank inputs came 11% over their slew limit and the
# top's longest nets 6% over the capacitance limit.
set repair_slew_margin 20
set repair_cap_margin 20
set repair_max_transition 1.0

# Corners of the session, as read_kit or read_kit_corners read them
set stage_corners {}

# Set one layer's or via's resistance and capacitance, with the capacitance
# scaled for each corner of the session
proc set_corner_layer_rc {layer resistance capacitance} {
  global kit_cap_scale stage_corners
  if {[llength $stage_corners] == 0} {
    error "set_corner_layer_rc: no corner loaded"
  }
  if {[llength $stage_corners] == 1} {
    set scale [dict get $kit_cap_scale [lindex $stage_corners 0]]
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  } else {
    foreach corner $stage_corners {
      set scale [dict get $kit_cap_scale $corner]
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
  }
}

# Set wire parasitics and routing layers
# Metal2 to Metal5, the vias between them and the placement estimate take
# a fit to the routed partition's extraction (flow/lib/wire_fit.tcl, made by
# scripts/fit_wire_rc.py); Metal1 and the top metals, which carry no signal
# route, keep the kit flow's values. Each corner's capacitance is scaled as
# above. With the kit flow's values, global routing read the resistance of
# Metal2 and Metal3 four to six times the extracted one, and setup 2.5 ns
# worse than extracted.
source [file join [file dirname [info script]] wire_fit.tcl]
proc set_kit_layers {} {
  global signal_layers kit_cap_scale stage_corners wire_fit_layers wire_fit_vias wire_fit_signal wire_fit_clock
  if {[llength $stage_corners] == 0} {
    error "set_kit_layers: no corner loaded"
  }
  set_corner_layer_rc Metal1 8.54576E-03 1e-10
  dict for {layer values} $wire_fit_layers {
    set_corner_layer_rc $layer [dict get $values resistance] [dict get $values capacitance]
  }
  dict for {via values} $wire_fit_vias {
    set_layer_rc -via $via -resistance [dict get $values resistance]
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  foreach corner $stage_corners {
    set scale [dict get $kit_cap_scale $corner]
    set where [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
    set_wire_rc -signal -resistance [dict get $wire_fit_signal resistance] \
      -capacitance [expr {[dict get $wire_fit_signal capacitance] * $scale}] {*}$where
    set_wire_rc -clock -resistance [dict get $wire_fit_clock resistance] \
      -capacitance [expr {[dict get $wire_fit_clock capacitance] * $scale}] {*}$where
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# Set the global router's layer adjustments
# Metal2 and Metal3 keep room for pin access and the detailed router, and
# Metal5 stays whole. A level may set its own in flow/LEVEL/routing.tcl.
proc apply_grt_layer_adjustments {} {
  set grt_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.0}
  if {[file exists flow/$::env(LEVEL)/routing.tcl]} {
    source flow/$::env(LEVEL)/routing.tcl
  }
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Make routing tracks on the cells' grid
# The kit flow's tracks miss the cell pins; 0.48 um across and 0.42 um up
# on every thin layer match the site.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Read technology, cells, SRAMs and hardened blocks at several corners
proc read_kit_corners {corners} {
  global kit_dir cell_lib_dir kit_corners macros blocks
  set ::stage_corners $corners
  define_corners {*}$corners
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    lassign [dict get $kit_corners $corner] cell_view macro_view
    read_liberty -corner $corner $cell_lib_dir/$cell_view.lib
    foreach macro $macros {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${macro}_$macro_view.lib
    }
    foreach {block views} $blocks {
      read_liberty -corner $corner [dict get $views $corner]
    }
  }
}

# Load a stage's database with its libraries and one mode's constraints
# With more than one corner named, each gets its own libraries.
proc load_stage {odb corners sdc} {
  if {[llength $corners] > 1} {
    read_kit_corners $corners
  } else {
    read_kit $corners
  }
  read_db $odb
  read_sdc $sdc
  set_kit_layers
}

# Fail on a constraint problem
# check_setup covers unconstrained endpoints, unclocked registers, missing
# port delays, multiply clocked registers and combinational loops.
proc check_constraints {report} {
  check_setup -verbose > $report
  report_checks -unconstrained -path_delay min_max -format end -group_path_count 20 >> $report
  check_setup -verbose > $report.findings
  set channel [open $report.findings]
  set findings [string trim [read $channel]]
  close $channel
  file delete $report.findings
  if {$findings ne ""} {
    puts $findings
    error "constraint check failed, see $report"
  }
  puts "check_constraints: clean"
}

# Count instances by class
proc count_cells {} {
  set counts [dict create cells 0 buffers 0 flops 0 macros 0 area 0.0 macro_area 0.0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} {
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match sg13g2_buf_* $name]} {
      dict incr counts buffers
    }
    if {[regexp {^sg13g2_s?df} $name]} {
      dict incr counts flops
    }
  }
  return $counts
}

# Fail on a supply pin that no net reaches
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "check_supply_pins: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "check_supply_pins: $open supply pins unconnected"
  }
  puts "check_supply_pins: every supply pin connected"
}

# Fail on a macro outside the core, off the grid, loose or overlapping another
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {int(round(0.005 * [$block getDbUnitsPerMicron]))}]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check_macro_placement: $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "check_macro_placement: $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check_macro_placement: $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "check_macro_placement: $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "check_macro_placement: $faults faults"
  }
  puts "check_macro_placement: [llength $boxes] macros legal"
}
