# Partition power estimate

# Estimate the logic at the typical corner
# The workload's activity is not known yet, so the default activity serves.
# The macros are counted at the figure that the power plan gives each
# fakeregfile_128x64, not at their Liberty's.
set ::env(BLOCK) crg_part
source flow/lib/common.tcl

set corner TT
set regfile_mw 3.0
set out_dir build/abstract
file mkdir $out_dir

set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
load_stage $stage $corner
read_sdc flow/abstract/crg_part.sdc

# Propagate the clock once the tree is built, so that the view carries its
# insertion delay, and read the extracted parasitics of the final layout
if {$stage ni {2_floorplan 3_place}} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Sum the cells and the macros apart
set logic_w 0.0
set cell_area 0.0
set macros 0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set logic_w [expr {$logic_w + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set logic_mw [expr {1e3 * $logic_w}]
set macro_mw [expr {$macros * $regfile_mw}]

set out [open $out_dir/crg_part_power.tcl w]
puts $out "# crg_part power at $corner with the default activity"
puts $out [format "set partition_power(logic_mw) %.3f" $logic_mw]
puts $out [format "set partition_power(macro_mw) %.3f" $macro_mw]
puts $out [format "set partition_power(cell_area_um2) %.1f" $cell_area]
close $out
puts [format "crg_part: logic %.2f mW on %.0f um2 of cells, %d macros %.1f mW" \
  $logic_mw $cell_area $macros $macro_mw]
