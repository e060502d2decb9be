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

# Pull back supply strap ends that face a pin closer than the kit's M5 end
# spacing
source flow/lib/strap_ends.tcl
puts "Strap ends pulled back: [pull_back_strap_ends 0.040]"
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
# Extraction rewrites the database's wires, so it comes after the stage and
# its DEF are written. The parasitics are extracted with the grid as pdngen
# built it: the trim moves no signal wire, and the partition's timing views,
# which the top reads by content, then stay those of the routed layout.
# Sign-off extracts its own from the final layout (run record Fault mends,
# revision 2 in the RTL and the sweep at 16, gives the trim's effect on the
# extracted nets). The kit has one set of extraction rules, so one SPEF
# serves SS and FF.
restore_strap_ends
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
