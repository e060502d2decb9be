# Pending bank 0 turned R90, with its pins to the south as in the first floorplan

set expected_failures {macro_upright_g_pend*0*}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match g_pend?0?.* [string map {\\ {}} [$inst getName]]]} {
    set macro $inst
  }
}

# Turn the macro about its lower left corner
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation $x $y
