# Hold cell missing from the flow's hold lists
# A delay cell named as the ECO names its hold cells, added to the database
# alone: the report must stop on it instead of counting or leaving it out.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set cell [odb::dbInst_create $block $master eco_hold_unlisted_0]
if {$cell eq "NULL"} {
  error "clock_report_unlisted_hold: cannot create eco_hold_unlisted_0"
}
set core [$block getCoreArea]
$cell setLocation [$core xMin] [$core yMin]
$cell setPlacementStatus PLACED
puts "clock_report_unlisted_hold: eco_hold_unlisted_0 added, listed nowhere"
