# Partition timing view at one corner

# Write one corner in each session
# With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set ::env(BLOCK) crg_part
source flow/lib/common.tcl

set out_dir build/abstract
file mkdir $out_dir

load_stage 3_place $corner
read_sdc flow/abstract/crg_part.sdc
set_wire_parasitics
estimate_parasitics -placement

write_timing_model -library_name crg_part_$corner -cell_name crg_part $out_dir/crg_part_$corner.lib
puts "Wrote $out_dir/crg_part_$corner.lib"
