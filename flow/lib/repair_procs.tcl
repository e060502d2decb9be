# Timing repair procedures

# Repair setup and hold in the functional mode, then in the other modes
# Slew and capacitance keep a fifth in hand, since the first routed top had
# 74 pins over the slew limit once extracted.
# The scan shift mode repairs the hold of the scan paths, which the
# functional mode's case analysis turns off, and BIST mode its own paths at
# the functional period.
proc repair_every_mode {hold_margin} {
  set functional $::sdc_files
  lift_case_analysis
  repair_design -slew_margin 20 -cap_margin 20
  restore_case_analysis
  repair_setup
  repair_hold $hold_margin
  foreach files $::repair_mode_sdcs {
    puts "Repairing in the mode of $files"
    use_constraints $files
    repair_setup
    repair_hold $hold_margin
  }
  use_constraints $functional
}

# Repair setup with the flavours of setup_repair_vts
# Buffers and hold repair stay in the repair_vts, and setup repair may also
# size and swap into the flavours named for it.
proc repair_setup {} {
  set extra {}
  if {[info exists ::setup_repair_vts]} {
    foreach vt $::setup_repair_vts {
      if {$vt ni $::repair_vts} {
        lappend extra $vt
      }
    }
  }
  foreach vt $extra {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_$::vt_suffix($vt)]
  }
  if {[llength $extra] > 0} {
    set_dont_use $::dont_use_cells
  }
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
  foreach vt $extra {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$::vt_suffix($vt)]
  }
}

# Bar the cells that the stage's repair may not use
proc restore_dont_use {} {
  unset_dont_use [get_lib_cells */*]
  set_dont_use $::dont_use_cells
  foreach vt $::vts {
    if {$vt ni $::repair_vts} {
      set_dont_use [get_lib_cells */*_ASAP7_75t_$::vt_suffix($vt)]
    }
  }
}

# Repair hold in steps, each with one buffer cell
# The repair takes the buffer of most delay for its area that it may use, so
# each step offers one cell, from the slowest down. The kit's hold buffers in
# RVT give two to three times the delay of an LVT BUFx2 at FF for up to 1.4
# times its area and a twenty-fifth of its leakage. The platform bars them
# with every xp cell, whose narrow footprints crowd pin access, but HB2xp67
# to HB4xp67 are 5 to 7 sites wide and have BUFx2's pin shapes. A step may not
# break setup, since an HB4xp67 takes 75 to 100 ps at SS, except a last step
# that names allow_setup, which mends what the others could not as release
# 1.1 did.
proc repair_hold {margin} {
  foreach step $::hold_repair_steps {
    lassign $step pattern allow
    set cells [get_lib_cells $pattern]
    if {[llength $cells] == 0} {
      error "no hold repair cell matches $pattern"
    }
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use $cells
    puts "Repairing hold with [get_name [lindex $cells 0]]"
    if {$allow eq "allow_setup"} {
      repair_timing -hold -hold_margin $margin -allow_setup_violations
    } else {
      repair_timing -hold -hold_margin $margin
    }
    restore_dont_use
  }
}

