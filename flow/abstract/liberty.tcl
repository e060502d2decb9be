# Partition timing view at one corner

# Write one corner in each session
# With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set ::env(BLOCK) crg_part
source flow/lib/common.tcl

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

write_timing_model -library_name crg_part_$corner -cell_name crg_part $out_dir/crg_part_$corner.lib
puts "Wrote $out_dir/crg_part_$corner.lib"
