# Cluster 3 without its NAND3
# level: crg_part
# expect: FAIL clusters:
# expect: spare_3 lacks nand3

set gate [$block findInst spare_3_nand3]
$gate setDoNotTouch 0
odb::dbInst_destroy $gate
