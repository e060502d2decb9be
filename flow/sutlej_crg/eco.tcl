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

# Keep the hold buffers out of the setup swaps
# The platform bars the kit's HB cells in LVT and SLVT, so a setup swap of an
# RVT HB4xp67 can only resize it, which this stage refuses: in the base of
# release 1.3 the repair took hold7125 to an SLVT BUFx4.
set_dont_touch [get_cells hold*]
