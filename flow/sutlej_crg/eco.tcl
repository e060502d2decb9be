# sutlej_crg ECO settings

# Setup margin on extracted wires
set eco_setup_margin 5

# Flavours for setup repair
# The top keeps its logic in LVT, and its last setup misses may take SLVT.
set setup_repair_vts {LVT SLVT}
