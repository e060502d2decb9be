# Outstanding bank 0 mirrored, so that its pins face the back of pending bank 1

set expected_failures {pin_edge_g_outs*0*}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match g_outs?0?.* [string map {\\ {}} [$inst getName]]]} {
    set macro $inst
  }
}

# Turn the macro about its lower left corner
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y
