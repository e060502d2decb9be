# ECO top's final files

# Reads the database that eco/apply_wires.py wrote, writes the final
# database, DEF, netlist and SPEF, and times the paths through the spare
# cells that the ECO used (eco_spares.txt) in every mode at SS and FF.

source flow/lib/common.tcl
read_db $build_dir/eco_routed.odb
read_timing_views {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set db [ord::get_db]
check_antennas -report_file $report_dir/eco.antenna.rpt
global_connect
write_stage 6_final

# Write the netlist and the layout
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Extract and time the patch at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_stage_timing 6_final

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
set report $report_dir/eco.paths.rpt
set fh [open $report w]
close $fh
foreach files [concat [list $sdc_files] $repair_mode_sdcs] {
  use_constraints $files
  foreach delay {max min} {
    set paths [find_timing_paths -through $patch_pins -path_delay $delay -group_path_count 1000 -unique_paths_to_endpoint]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "ECO: %s %s through the patch: %d paths, worst slack %s" $files $delay [llength $paths] $worst]
    report_checks -through $patch_pins -path_delay $delay -group_path_count 5 -digits 1 >> $report
  }
}
puts "Wrote $report"
