# Every other standard cell of the partition removed

set case_block crg_part
set expected_failures {utilization}

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
