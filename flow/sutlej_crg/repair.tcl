# sutlej_crg repair settings

# Hold margins
# Placement estimates after the tree read hold at gate, data and cell buffer
# inputs 26 to 33 ps worse than sign-off (median), so repair there mends only
# what it sees missing. Global route estimates lay within 14.4 ps of
# sign-off's slack at the ends of hold buffer chains, the tail on a few scan
# links, and with an 8 ps margin one end of release 1.1 would have missed, by
# 1.0 ps.
set hold_margin_cts 0
set hold_margin 8

# Hold repair cells, slowest first, and the last step that may break setup
set hold_repair_steps {
  {*/HB4xp67_ASAP7_75t_R {}}
  {*/HB2xp67_ASAP7_75t_R {}}
  {*/BUFx2_ASAP7_75t_L allow_setup}
}

# Scan chain order
# Once the tree is built the chains are ordered by clock arrival in 5 ps bins.
set scan_order_bin_ps 5
