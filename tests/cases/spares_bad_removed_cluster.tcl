# Cluster 24 removed
# level: sutlej_crg
# expect: FAIL clusters:
# expect: no cell of spare_24
# expect: FAIL distance:
# Cluster 24 stands in the middle of the strip's upper line. Without it the
# placed top had 483 cells beyond 25 um of a full cluster.

foreach inst [$block getInsts] {
  if {[string match spare_24_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
