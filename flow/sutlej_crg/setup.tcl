# sutlej_crg settings

set design sutlej_crg

# Sources
# crg_part is a hardened partition, so the top reads its abstract views and
# never its RTL. crg_regfile_wrap belongs to the partition.
set rtl_files [concat \
  [lsearch -all -inline -not [lsort [glob -nocomplain rtl/common/*.sv]] */crg_regfile_wrap.sv] \
  [lsort [glob -nocomplain rtl/top/*.sv]]]
set macro_names {fakeram7_64x256}
set partition_name crg_part
set partition_views build/abstract
set macro_lefs [concat [lmap name $macro_names {macro_lef $name}] $partition_views/$partition_name.lef]
set macro_libs [concat [lmap name $macro_names {macro_lib $name}] \
  $partition_views/${partition_name}_%CORNER%.lib]

# Constraints
# The flow adds a file of its own after the functional mode's.
set sdc_files {constraints/sutlej_crg/func.sdc flow/sutlej_crg/gated_clocks.sdc}

# Threshold flavours
set vts {LVT RVT SLVT}
set synth_vts {LVT}
set slvt_share_limit 0.32

# Synthesis
set synth_period_ps 1111
set synth_abc_script flow/lib/abc_delay.script
set synth_flatten 1

# Keep each partition's edge registers apart
# Flat synthesis merged equal edge registers of neighbouring partitions, such
# as the grant copies of u_part0 and u_part1, so that one buffer drove pins
# 130 um apart and 19 pins broke the slew limit.
set keep_register_wires {gen_edge*}

# Floorplan
set die_margin 5.0
set partition_channel 10.0
set partition_gap 4.0
set strip_utilization 0.40
set placement_growth 0.10
set core_margin 1.08
set macro_halo 2.6
set hold_buffers_per_input 5
set hold_buffer_density 0.60
set port_register_density 0.50
set east_column_units {u_packer u_cellbuf u_gntbuf}
set east_column_density 0.55
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}

# Routing layers
set min_signal_layer M2
set max_signal_layer M7

# Power
# The bump plan reads the partitions' power estimate, written with their views.
# VSS takes the bump sites whose column and row add up to an even number, the
# better of the two checkerboards on the floorplan grid.
set stage_inputs(2_floorplan) [list $partition_views/${partition_name}_power.tcl]
set stage_inputs(4_cts) [list flow/lib/balance_procs.tcl]
set switched_partitions {u_part2 u_part3}
set bump_pitch 50.0
set pad_size 25.0
set ground_site_parity 0
set ram_mw 5.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# The TAP flops use DFFASRHQNx1, which the swap leaves alone.
set scan_exceptions {}

# Chains 0 to 15 run through the partitions. The top's own flops form chain
# 16 on clk and chain 17 on reg_clk.
set scan_chains {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] reg_clk}
}

# Placement
set place_density 0.50
set repair_vts {LVT}

# Repair after the tree
set setup_margin 0

# Modes repaired after the functional one
set repair_mode_sdcs {{constraints/sutlej_crg/shift.sdc flow/sutlej_crg/gated_clocks.sdc} {constraints/sutlej_crg/mbist.sdc flow/sutlej_crg/gated_clocks.sdc}}

# Routing
set route_adjustment 0.25
