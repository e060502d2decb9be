# Clock tree stage

source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl
source flow/lib/repair_procs.tcl
source $block_dir/repair.tcl
source flow/lib/clock_procs.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl

# Load both corners, so that hold is repaired where it binds
load_stage 3_place {SS FF}
read_constraints
set_wire_parasitics

# Keep repair to the first flavours
set_dont_use $dont_use_cells
foreach vt $vts {
  if {$vt ni $repair_vts} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$vt_suffix($vt)]
  }
}

# Build the block's tree
source $block_dir/clock.tcl

# Time against the built tree
# The port delays follow the tree's mean arrival once clock_tree_built is set,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures 4_cts.tree

# Order the scan links with the tree
order_scan_chains_by_clock $scan_chains $scan_order_bin_ps
estimate_parasitics -placement

# Repair in every mode
repair_every_mode $hold_margin_cts

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage 4_cts
report_stage_timing 4_cts
report_clock_tree_figures 4_cts
write_stage 4_cts
