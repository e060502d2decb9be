# Pending bank 0 unmirrored, so that its pins face the west die edge

set expected_failures {pin_edge_g_pend*0*}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match g_pend?0?.* [string map {\\ {}} [$inst getName]]]} {
    set macro $inst
  }
}

# Turn the macro about its lower left corner
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
