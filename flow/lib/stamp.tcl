# Stage input stamps

lassign $argv stage stamp_file

set block $::env(BLOCK)
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/stamps $build_dir/logs

source flow/lib/platform.tcl
source $block_dir/setup.tcl
if {[info exists ::env(SDC_FILES)] && $::env(SDC_FILES) ne ""} {
  set sdc_files $::env(SDC_FILES)
}

# Name each stage's inputs
# Kit cell views are installed with the tools and count by size, while macro
# views, which a block may build itself, count by content. Every stage so far
# times at SS only.
set kit_files [concat [cell_lefs $vts] [cell_libs SS $vts]]
set raw_macro_libs $macro_libs
set macro_libs [corner_views $macro_libs SS]
set macro_views [concat $macro_lefs $macro_libs]

# Count every constraints file beside the ones named, since they source each
# other
set constraint_files $sdc_files
foreach sdc $sdc_files {
  lappend constraint_files {*}[glob -nocomplain [file dirname $sdc]/*.sdc]
}
set constraint_files [lsort -unique $constraint_files]
switch -- $stage {
  1_synth {
    set files [concat flow/lib/platform.tcl flow/lib/synth.tcl $synth_abc_script \
      $block_dir/setup.tcl $rtl_files $macro_libs]
    set settings [list SYNTH_PARAMS=[expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}] \
      [exec yosys -V]]
  }
  2_floorplan {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/floorplan.tcl \
      flow/lib/floorplan_procs.tcl flow/lib/scan.tcl \
      $block_dir/setup.tcl $block_dir/floorplan.tcl $block_dir/pdn.tcl \
      $constraint_files $macro_views $build_dir/1_synth.v]
    set settings [list [exec openroad -version]]
  }
  3_place {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/place.tcl \
      flow/lib/floorplan_procs.tcl flow/lib/scan.tcl flow/lib/spare.tcl \
      $block_dir/setup.tcl $block_dir/spare.tcl $constraint_files $macro_libs $build_dir/2_floorplan.odb]
    set settings [list [exec openroad -version]]
  }
  4_cts {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/cts.tcl \
      flow/lib/floorplan_procs.tcl flow/lib/repair_procs.tcl flow/lib/clock_procs.tcl flow/lib/scan.tcl \
      flow/lib/scan_order.tcl $block_dir/setup.tcl $block_dir/repair.tcl $block_dir/clock.tcl \
      $constraint_files [corner_views $raw_macro_libs FF] $macro_libs $build_dir/3_place.odb]
    lappend kit_files {*}[cell_libs FF $vts]
    set settings [list [exec openroad -version]]
  }
  5_1_grt {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/route.tcl \
      flow/lib/floorplan_procs.tcl flow/lib/repair_procs.tcl $block_dir/setup.tcl $block_dir/repair.tcl \
      $constraint_files [corner_views $raw_macro_libs FF] $macro_libs $build_dir/4_cts.odb]
    lappend kit_files {*}[cell_libs FF $vts]
    set settings [list [exec openroad -version]]
  }
  5_2_route {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/detail_route.tcl \
      $block_dir/setup.tcl $build_dir/5_1_grt.odb $build_dir/5_1_grt.guide]
    set settings [list [exec openroad -version]]
  }
  5_3_eco {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/eco.tcl \
      flow/lib/floorplan_procs.tcl $block_dir/setup.tcl $block_dir/eco.tcl \
      $constraint_files [corner_views $raw_macro_libs FF] $macro_libs $build_dir/5_2_route.odb]
    lappend kit_files {*}[cell_libs FF $vts] $platform_dir/rcx_patterns.rules
    set settings [list [exec openroad -version]]
  }
  6_final {
    set files [concat flow/lib/platform.tcl flow/lib/common.tcl flow/lib/final.tcl flow/lib/strap_ends.tcl \
      $block_dir/setup.tcl $constraint_files [corner_views $raw_macro_libs FF] $macro_libs \
      $build_dir/5_3_eco.odb]
    lappend kit_files {*}[cell_libs FF $vts] $platform_dir/rcx_patterns.rules
    set settings [list [exec openroad -version]]
  }
  default {
    error "unknown stage $stage"
  }
}

# Add the block's own inputs of the stage
# A block lists in stage_inputs(STAGE) what else its scripts read, such as
# views of a hardened block that the flow does not name.
if {[info exists stage_inputs($stage)]} {
  lappend files {*}$stage_inputs($stage)
}

# Digest the inputs
set lines {}
foreach file $files {
  if {![file exists $file]} {
    error "$stage input $file does not exist"
  }
  lappend lines "[lindex [exec sha256sum $file] 0] $file"
}
foreach file $kit_files {
  lappend lines "[file size $file] $file"
}
lappend lines {*}$settings
set digest [lindex [exec sha256sum << [join $lines \n]] 0]

# Rewrite the stamp only when the digest changes
# Make compares the stamp's date with the stage's output, so a stage is redone
# when the content of its inputs changes, and not when a fresh checkout renews
# their dates.
set previous ""
if {[file exists $stamp_file]} {
  set fh [open $stamp_file]
  set previous [string trim [read $fh]]
  close $fh
}
if {$digest ne $previous} {
  set fh [open $stamp_file w]
  puts $fh $digest
  close $fh
  puts "$stage: inputs changed"
}
