# Clock pin moved to the north edge

set expected_failures {pins_south}

set bterm [[ord::get_db_block] findBTerm clk]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [[ord::get_db_block] getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x1 [expr {[$die yMax] - $height}] $x2 [$die yMax]
$pin setPlacementStatus PLACED
