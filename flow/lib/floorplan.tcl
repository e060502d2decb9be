# Floorplan stage

source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl
source flow/lib/scan.tcl

read_views
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Lay out the block
source $block_dir/floorplan.tcl

# Cut rows at the macros and insert taps
# Every row piece starts and ends with a tap, so short rows beside the macros
# are covered too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap flops for scan flops
swap_scan_flops scan_en $scan_exceptions

# Build the power grid
source $block_dir/pdn.tcl
global_connect

report_stage 2_floorplan
write_stage 2_floorplan
