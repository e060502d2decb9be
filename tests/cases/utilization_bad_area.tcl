# Every other standard cell of the partition removed
# A spare gate carries dont_touch, which the database keeps from being
# destroyed, so it is lifted first.

set case_block crg_part
set expected_failures {utilization}

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [incr index] % 2 == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
