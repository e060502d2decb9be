# Routing stage

source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl
source flow/lib/repair_procs.tcl
source $block_dir/repair.tcl

load_stage 4_cts {SS FF}
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
foreach vt $vts {
  if {$vt ni $repair_vts} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$vt_suffix($vt)]
  }
}

# Route globally
# Clock nets keep to M4 and above, where the tree was estimated.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.before_repair

# Repair slew and capacitance on global-route parasitics
# The global routes put a 50-load net of the partition's enqueue queue at
# 255 ps, under the 20% margin, and its extracted wires gave 369 ps against
# 320, 1.45 times the estimate. Slew keeps 35% in hand here, 208 ps.
lift_case_analysis
repair_design -slew_margin 35 -cap_margin 20
restore_case_analysis
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.repair_design.rpt
estimate_parasitics -global_routing

# Repair timing on global-route parasitics in every mode
# Detailed placement after each repair needs the routes of the moved cells
# redone.
global_route -start_incremental
repair_every_mode $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.repair.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage 5_1_grt
report_stage_timing 5_1_grt
write_guides $build_dir/5_1_grt.guide
write_stage 5_1_grt
