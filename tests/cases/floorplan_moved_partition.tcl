# u_bank1 one grid step east, which widens the channel west of it to 15.872 um, and at the partition
# 2,000 more cells of 0.32 um2, which lift its utilization by about 7.6 points
set block [ord::get_db_block]
set moved [$block findInst u_bank1]
if {$moved ne "NULL"} {
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 6912}] $y
} else {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  for {set i 0} {$i < 2000} {incr i} {
    set inst [odb::dbInst_create $block $master case_extra_$i]
    $inst setLocation 10000 10000
    $inst setPlacementStatus PLACED
  }
}
