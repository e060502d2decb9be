# crg_part settings

set design crg_part

# Sources
set rtl_files [concat \
  [lsort [glob -nocomplain rtl/part/*.sv]] \
  rtl/common/crg_regfile_wrap.sv]
set macro_names {fakeregfile_128x64}
set macro_lefs [lmap name $macro_names {macro_lef $name}]
set macro_libs [lmap name $macro_names {macro_lib $name}]
set sdc_files {constraints/crg_part/func.sdc}

# Threshold flavours
# The first flavour takes the flops and the clock tree. Synthesis maps logic
# to the synth_vts and placement repair buffers in the repair_vts, so that SLVT
# goes only where the mapper needs its speed.
set vts {LVT RVT SLVT}
set synth_vts {LVT SLVT}
set slvt_share_limit 0.32

# Synthesis
set synth_period_ps 1111
set synth_abc_script flow/lib/abc_delay.script

# Floorplan
# Placement and repair grew the cell area by about 2% over the scan netlist in
# the first runs, so the core is sized for that.
set core_utilization 0.54
set placement_growth 0.02
# The partition's die is that of release 1.0 (123.066 x 116.370 um), which
# the top's floorplan and the specification's floorplan section give. Its
# margin is one row, where it was four, so that the core of 122.526 x
# 115.830 um holds the netlist near the 54% target. The size from
# utilization is printed beside it.
set core_margin 0.27
set core_size {122.526 115.830}
set macro_halo 1.08
set hold_buffers_per_input 5
set hold_buffer_density 0.60
set pin_layers {M3 M5}
set pin_pitch 0.324

# Outline of the top
# The top stands four partitions in a row. Its die adds 40 um to their width
# (three 10 um channels and two 5 um margins) and 61 um to their height (5 um
# margin, 4 um gap and the 52 um strip), and must be about 3:1.
set top_partitions 4
set top_added_width 40.0
set top_added_height 61.0
set top_aspect 3.0

# Logic of one parity's two bank pipelines
# Two crg_bank_rmw without their macros, 194 um2 each in the unit synthesis.
set bank_logic_area 388.0

# Routing layers
set min_signal_layer M2
set max_signal_layer M6
set supply_pin_layer M6

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_exceptions {}

# Four chains of about equal length share the flops, all on clk. Each is
# {scan_in port, scan_out port, clock port}.
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}

# Placement
set place_density 0.62
set repair_vts {LVT}

# Repair after the tree
# Setup keeps 20 ps in hand, because the first routed run lost 9 ps from
# global route to extraction.
set setup_margin 20

# Setup repair may use SLVT as well
# With LVT alone, repair after global route stopped 8.9 ps short of its margin
# on the increment FIFO's read pointer, whose path to the outstanding bank
# runs through about twenty cells, and the routed partition then missed
# setup by 11.9 ps. The partition's SLVT share was 9.4% against 32%.
set setup_repair_vts {LVT SLVT}

# Modes repaired after the functional one
set repair_mode_sdcs {{constraints/crg_part/shift.sdc} {constraints/crg_part/mbist.sdc}}

# Routing
set route_adjustment 0.25
