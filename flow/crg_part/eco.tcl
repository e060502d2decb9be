# crg_part ECO settings

# Setup margin on extracted wires
# Sign-off's slack equalled the flow's own extraction on the routed partition
# to the picosecond, so 5 ps is kept.
set eco_setup_margin 5

# Hold misses left after routing
# Global route margins are set from release 1.1's correlation, and the last
# few misses on the extracted wires take a swap to RVT. The margin keeps the
# 4 ps by which flat timing reads hold inside a partition worse.
set hold_swap_vts {RVT}
set eco_hold_margin 5
