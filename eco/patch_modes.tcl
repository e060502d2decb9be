# Slack of the ECO's patched paths in each of the top's four modes

# Reads the ECO top's final database and SPEF as they stand and times the
# paths through the output pins of the spare cells that the ECO used
# (eco_spares.txt) at SS and FF, in func, pair_off, shift and mbist.
# eco/finish.tcl times the modes that the flow repairs (func, shift and
# mbist); this report adds pair_off. A mode in which no path passes
# through the patch stops the report with an error.

source flow/lib/common.tcl
read_db $build_dir/6_final.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

set fh [open $build_dir/eco_spares.txt]
set spares [split [string trim [read $fh]] "\n"]
close $fh
set patch_pins {}
foreach name $spares {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: spare $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend patch_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

foreach mode {func pair_off shift mbist} {
  use_constraints [list constraints/sutlej_crg/$mode.sdc flow/sutlej_crg/gated_clocks.sdc]
  set_propagated_clock [all_clocks]
  foreach delay {max min} {
    set paths [find_timing_paths -through $patch_pins -path_delay $delay -group_path_count 1000 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      error "ECO: no $delay path through the patch in $mode"
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "ECO patch: %s %s, %d paths, worst slack %.1f ps" $mode [expr {$delay eq "max" ? "setup" : "hold"}] [llength $paths] $worst]
  }
}
