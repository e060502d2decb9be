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

# Hold margin for paths launched in a partition
# The partition's timing view reads its clock-to-output early delays a few
# ps longer than the partition's own netlist and parasitics do: in release
# 1.3's second pass, make check-flat-timing read one path from u_part3 into
# the top's edge registers at -0.5 ps of hold at FF, where the top's run on
# the view read +7.3 ps. While hold is repaired, the partitions' early cell
# delays are derated to 0.90 in place of the constraints' 0.95 (about 9 ps
# on that path), so that repair leaves the margin on every such path. Each
# repair_timing -hold call sets the derate and sets it back afterwards, and
# no other step, report or sign-off reads it.
proc partition_hold_derate {command operation} {
  if {[lsearch -exact [lrange $command 1 end] -hold] < 0} {
    return
  }
  set partitions [get_cells -quiet u_part*]
  if {[llength $partitions] == 0} {
    return
  }
  set_timing_derate -early -cell_delay [expr {$operation eq "enter" ? 0.90 : 0.95}] $partitions
}
trace add execution repair_timing enter partition_hold_derate
trace add execution repair_timing leave {apply {{command code result operation} {partition_hold_derate $command $operation}}}
