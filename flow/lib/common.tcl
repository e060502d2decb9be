# Common OpenROAD setup

set block $::env(BLOCK)
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/lib/platform.tcl
source $block_dir/setup.tcl

# Let a run name other constraints
if {[info exists ::env(SDC_FILES)] && $::env(SDC_FILES) ne ""} {
  set sdc_files $::env(SDC_FILES)
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Read the physical views
proc read_views {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $::vts] {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Read timing views for the given corners
# The kit's macros ship only a typical view, which serves every corner. A
# hardened block names its views with %CORNER%, which takes the corner.
proc read_timing_views {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner $::vts] [corner_views $::macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the block's constraints and count names that match nothing
# The case analysis that they set is kept in case_analysis, so that a stage
# can lift it for electrical repair.
proc read_constraints {} {
  set ::sdc_misses {}
  set ::case_analysis {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} {
      lappend ::sdc_misses "STA-$id $msg"
    }
    ::sta::sta_warn_plain $id $msg
  }
  rename ::set_case_analysis ::set_case_analysis_plain
  proc ::set_case_analysis {value objects} {
    lappend ::case_analysis [list $value $objects]
    ::set_case_analysis_plain $value $objects
  }
  foreach sdc $::sdc_files {
    if {![file exists $sdc]} {
      error "constraints file $sdc does not exist"
    }
    puts "Reading constraints $sdc"
    read_sdc $sdc
  }
  rename ::set_case_analysis {}
  rename ::set_case_analysis_plain ::set_case_analysis
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn

  return [llength $::sdc_misses]
}

# Lift the constraints' case analysis, or set it again
proc lift_case_analysis {} {
  foreach setting $::case_analysis {
    unset_case_analysis [lindex $setting 1]
  }
}

proc restore_case_analysis {} {
  foreach setting $::case_analysis {
    set_case_analysis {*}$setting
  }
}

# Change to another mode's constraints
# The case analysis of the current mode is lifted first, since a mode's file
# sets only its own. Exceptions of the functional mode stay, which suits
# repair but not sign-off.
proc use_constraints {files} {
  lift_case_analysis
  set ::sdc_files $files
  read_constraints
}

# Set wire parasitics for estimates
proc set_wire_parasitics {} {
  source $::rc_script
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

proc load_stage {name corners} {
  read_db $::build_dir/$name.odb
  read_timing_views $corners
}

proc write_stage {name} {
  set path $::build_dir/$name.odb
  write_db $path.tmp
  file rename -force $path.tmp $path
  puts "Wrote $path"
}

# Count instances by kind and threshold flavour
proc instance_census {} {
  array set count {total 0 macro 0 tap 0 seq 0 scan 0 LVT 0 RVT 0 SLVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    incr count(total)
    if {[$master isBlock]} {
      incr count(macro)
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr count(tap)
    }
    if {[$master isSequential]} {
      incr count(seq)
      if {[string match SDF* $name]} {
        incr count(scan)
      }
    }
    foreach vt {SLVT LVT RVT} {
      if {[string match *_ASAP7_75t_$::vt_suffix($vt) $name]} {
        incr count($vt)
        break
      }
    }
  }
  return [array get count]
}

# Write the stage's figures to a report and the log
proc report_stage {name} {
  set out [open $::report_dir/$name.rpt w]
  array set count [instance_census]
  set slvt_share [expr {double($count(SLVT)) / $count(total)}]
  set lines [list \
    "instances $count(total)" \
    "macros $count(macro)" \
    "taps $count(tap)" \
    "sequential $count(seq)" \
    "scan_flops $count(scan)" \
    "lvt $count(LVT)" \
    "rvt $count(RVT)" \
    "slvt $count(SLVT)" \
    [format "slvt_share %.3f (limit %.2f)" $slvt_share $::slvt_share_limit]]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
  report_design_area
  report_design_area > $::report_dir/$name.area.rpt
  if {$slvt_share > $::slvt_share_limit} {
    puts "WARNING: SLVT share [format %.3f $slvt_share] is over $::slvt_share_limit"
  }
}

proc report_stage_timing {name} {
  set rpt $::report_dir/$name.timing.rpt
  report_tns -digits 1 > $rpt
  report_wns -digits 1 >> $rpt
  report_worst_slack -max -digits 1 >> $rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $rpt
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "Wrote $rpt"
}
