# Spare input off its tie net
# level: sutlej_crg
# expect: FAIL pins:
# expect: used without SPARES_ECO=1: spare_5_and4_0 (
# expect: B on rst_n
# Input B of an AND4 of cluster 5 moves from the tie-low net onto rst_n, as an
# ECO would wire it, in a run without SPARES_ECO.

set eco_mode 0
set gate [$block findInst spare_5_and4_0]
$gate setDoNotTouch 0
[$gate findITerm B] disconnect
[$gate findITerm B] connect [$block findNet rst_n]
$gate setDoNotTouch 1
