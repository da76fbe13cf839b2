# Diodes at the partitions' boundary. The partition's abstract carries no
# antenna values, so the top's antenna check cannot see the gates inside a
# partition that a top net reaches, nor the partition's drivers behind the
# top gates that a partition output feeds. One sg13g2_antennanp goes beside
# every partition input pin, and beside every top gate input driven from a
# partition output; the placer then legalizes them.

proc boundary_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "boundary_diodes: no sg13g2_antennanp"
  }
  set count 0
  set targets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "toa_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list $net $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "toa_partition"} {
            lappend targets [list $net $load]
          }
        }
      }
    }
  }
  foreach target $targets {
    lassign $target net iterm
    set diode [odb::dbInst_create $block $master boundary_diode_$count]
    if {$diode eq "NULL"} {
      error "boundary_diodes: boundary_diode_$count exists already"
    }
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr count
  }
  if {$count == 0} {
    error "boundary_diodes: no partition pin found"
  }
  puts "grt: $count boundary diodes"
  global_connect
  detailed_placement
  check_placement -verbose
}
# Buffers at the partitions' far-reaching outputs. The partition's model
# takes its output delay from a lumped load, which a net of a millimetre or
# more does not act like (the scan outputs, 0.34 pF: flat timing 23 to 41 ps
# off the model's). A sg13g2_buf_4 at each partition output whose farthest
# load lies over REACH um away drives the old net, and the partition pin then
# sees the buffer alone.
proc boundary_output_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "toa_partition"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set far 0.0
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          set load_box [$load getBBox]
          set far [expr {max($far, (abs(([$load_box xMin] + [$load_box xMax]) / 2 - $x) + abs(([$load_box yMin] + [$load_box yMax]) / 2 - $y)) / double($dbu))}]
        }
      }
      foreach bterm [$net getBTerms] {
        set far [expr {max($far, $reach + 1.0)}]
      }
      if {$far <= $reach} {
        continue
      }
      set buffer [odb::dbInst_create $block $master boundary_buffer_$count]
      set inner [odb::dbNet_create $block boundary_buffer_net_$count]
      if {$buffer eq "NULL" || $inner eq "NULL"} {
        error "boundary_output_buffers: boundary_buffer_$count exists already"
      }
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "grt: $count partition outputs reaching over $reach um buffered"
}
boundary_output_buffers 700.0

boundary_diodes
