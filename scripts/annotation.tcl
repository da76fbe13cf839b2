# Parasitic annotation check

# Fail on a driver with loads that the SPEF leaves without parasitics or only
# partly annotated; drivers without loads (the tree builder's dummy loads,
# unused bank outputs) need none
proc check_annotation {caller} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_count]} {
    error "no annotation counts in: [string range $text 0 400]"
  }
  set section ""
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set section partial
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] == 0} {
        error "unknown unannotated driver $name"
      }
      # An unconnected output reads back as the net NULL in openroad
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] > 0 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers with loads have no parasitics, first [lrange $missing 0 4]"
  }
  if {$partial_count > 0} {
    error "$partial_count drivers are only partly annotated"
  }
  puts "$caller: every driver with loads wholly annotated ($count without loads unannotated)"
}
