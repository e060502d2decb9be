# GDS stream-out

set block $::env(BLOCK)
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
source flow/lib/platform.tcl
source $block_dir/setup.tcl

# Name the layouts to merge
# The kit's regfile and RAM models have no layout, so their cells stay empty,
# and a hardened block brings its own GDS.
set gds_files [lmap vt $vts {expr {"$platform_dir/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds"}}]
if {[info exists partition_name]} {
  set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/$partition_name"}]
  lappend gds_files $partition_dir/6_final.gds
}
foreach file $gds_files {
  if {![file exists $file]} {
    error "layout $file does not exist"
  }
}

# Write the technology with LEF paths from the DEF's folder
# KLayout reads LEF paths relative to the DEF, and a DEF streamed with the
# wrong paths loses its vias with only a warning.
set lefs [concat [list $tech_lef] [cell_lefs $vts] $macro_lefs]
set lefs [lmap lef $lefs {file normalize $lef}]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/klayout.lyt \
  --lef-files {*}$lefs --reference-dir [file normalize $build_dir] >@ stdout 2>@ stderr

# Merge the DEF with the cells' layouts
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join [lmap file $gds_files {file normalize $file}] " "] \
  -rd seal_file= -rd out_file=$build_dir/6_final.tmp.gds \
  -rd tech_file=$build_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $build_dir/6_final.tmp.gds $build_dir/6_final.gds
puts "Wrote $build_dir/6_final.gds"
