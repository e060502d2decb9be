# Top abstract LEF

# The top's wires and grid reach every layer up to its M9 supply pins, so
# each layer is blocked over the whole outline.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sutlej_crg"}]
set out_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/handoff/sutlej_crg"}]
file mkdir $out_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set design [$block getName]

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
puts [format "Wrote %s/%s.lef, outline %.3f x %.3f um" $out_dir $design \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
