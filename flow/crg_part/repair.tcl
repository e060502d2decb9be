# crg_part repair settings

# Hold margins
# Placement estimates after the tree read hold at data and gate inputs 5 ps
# worse than sign-off (median), so repair there mends only what it sees
# missing. Global route estimates lay within 8.3 ps of sign-off's slack at the
# ends of hold buffer chains, and with a 5 ps margin no such end of release
# 1.1 would have missed. Flat timing reads hold inside a partition about 4 ps
# worse than the partition alone, which gives 10 ps.
set hold_margin_cts 0
set hold_margin 10

# Hold repair cells, slowest first, and the last step that may break setup
set hold_repair_steps {
  {*/HB4xp67_ASAP7_75t_R {}}
  {*/HB2xp67_ASAP7_75t_R {}}
  {*/BUFx2_ASAP7_75t_L allow_setup}
}

# Scan chain order
# Once the tree is built the chains are ordered by clock arrival in 5 ps bins.
set scan_order_bin_ps 5
