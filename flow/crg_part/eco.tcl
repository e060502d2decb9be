# crg_part ECO settings

# Setup margin on extracted wires
# Sign-off's slack equalled the flow's own extraction on the routed partition
# to the picosecond, so 5 ps is kept.
set eco_setup_margin 5
