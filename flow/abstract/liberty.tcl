# Block timing view at one corner

# Write one corner in each session
# With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set view_block [expr {[info exists ::env(VIEW_BLOCK)] ? $::env(VIEW_BLOCK) : "crg_part"}]
set ::env(BLOCK) $view_block
source flow/lib/common.tcl

set out_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/abstract"}]
file mkdir $out_dir

# Time a top on the partition views that PARTITION_VIEWS names
if {[info exists partition_views] && [info exists ::env(PARTITION_VIEWS)]} {
  set macro_libs [string map [list $partition_views/ $::env(PARTITION_VIEWS)/] $macro_libs]
}

set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
load_stage $stage $corner
read_sdc flow/abstract/$view_block.sdc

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

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "Wrote $out_dir/${design}_$corner.lib"
