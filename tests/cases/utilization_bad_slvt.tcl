# Half the partition's cells swapped to SLVT
# A spare gate carries dont_touch, which the database keeps from a swap, so
# it is lifted first.

set case_block crg_part
set expected_failures {slvt_share}

set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst setDoNotTouch 0
    $inst swapMaster $twin
  }
}
