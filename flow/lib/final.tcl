# Final stage

source flow/lib/common.tcl

load_stage 5_3_eco {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill the rows
# Each gap takes fillers of its neighbours' flavour, so every flavour's
# decaps and fillers are offered.
set fill_cells {}
foreach vt $vts {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [vt_cell $base $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_stage 6_final

# Write the netlist and the layout
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
puts "Wrote $build_dir/6_final.def and 6_final.v"

# Extract and time at both corners
# The kit has one set of extraction rules, so one SPEF serves SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_stage_timing 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
