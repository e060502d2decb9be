# crg_part clock tree

# Estimate clock wires on M5
# The platform takes 51 ohm/um for clock wires, while the tree is routed on
# M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M6

# Take the bank macros off the tree while it is built
set macro_clocks [detach_macro_clocks {fakeregfile_128x64}]

# Build the tree in LVT buffers
# Leaves of up to 19 flops left 34 clock pins at 71 ps of slew at TT in the
# first routed run, over the 60 ps that sign-off allows, so clusters are kept
# to 14 flops within 30 um.
set tree_buffers [lmap cell {BUFx4 BUFx8 BUFx12f} {vt_cell $cell LVT}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf [vt_cell BUFx12f LVT] \
  -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# Move sinks off branch nets
# The release 1.1 tree left one flop on a branch net, 23.8 ps early, which set
# the partition's skew at 47.1 ps.
move_branch_sinks clknet_*

# Hang the bank macros on the nearest leaves
attach_macro_clocks $macro_clocks clknet_leaf_* [vt_cell BUFx12f LVT]
