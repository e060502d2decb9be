# sutlej_crg ECO settings

# Setup margin on extracted wires
set eco_setup_margin 5

# Flavours for setup repair
# The top keeps its logic in LVT, and its last setup misses may take SLVT.
set setup_repair_vts {LVT SLVT}

# Hold misses left after routing
# The cell buffer macros' inputs need 50 ps of hold, and a few of their paths
# came out of routing short of it. Their cells are slowed by a swap to RVT.
set hold_swap_vts {RVT}
set eco_hold_margin 2
