# Write clock of one bank delayed by two delay cells

set block [ord::get_db_block]
set bank [$block findInst u_bank_even.u_macro]
if {$bank eq "NULL"} {
  error "clock_report_late_bank: no u_bank_even.u_macro"
}
set clock_pin [$bank findITerm A_CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$bank getOrigin] x y

# Chain the delay cells in front of the pin, placed at the macro's corner
foreach index {1 2} {
  set cell [odb::dbInst_create $block $master clock_report_late_bank_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set out [odb::dbNet_create $block clock_report_late_bank_net_$index]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  set net $out
}
$clock_pin disconnect
$clock_pin connect $net
puts "clock_report_late_bank: A_CLK of u_bank_even.u_macro behind two sg13g2_dlygate4sd3_1"
