# One register moved 400 um from its leaf buffer
# The wires stay as routed; the leaf reach is read from the cells' places.

set block [ord::get_db_block]
set register NULL
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq "NULL"} {
  error "clock_report_far_leaf: no register"
}
lassign [$register getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {400 * $dbu}]
set new_x [expr {$x + $step <= [$core xMax] - 20 * $dbu ? $x + $step : $x - $step}]
$register setLocation $new_x $y
puts "clock_report_far_leaf: [$register getName] moved from [expr {$x / $dbu}] to [expr {$new_x / $dbu}] um"
