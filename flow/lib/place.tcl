# Placement stage

source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl
source flow/lib/scan.tcl
source flow/lib/spare.tcl
source $block_dir/spare.tcl

load_stage 2_floorplan SS
read_constraints
set_wire_parasitics

# Keep repair to the first flavours
# Repair buffers and resizes in the repair_vts only, so that faster flavours
# are spent where timing repair later asks for them.
set_dont_use $dont_use_cells
foreach vt $vts {
  if {$vt ni $repair_vts} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$vt_suffix($vt)]
  }
}

# Place globally, driven by routability and timing
global_placement -routability_driven -timing_driven -density $place_density

# Add the spare clusters
# They come after global placement, so that the placer does not spread them,
# and ahead of the stitch, which takes their scan flops into the chains. The
# tie cells are RVT, so the tie repair below, which works on the first
# flavour's ties, leaves them alone.
insert_spare_cells $spare_pitch $spare_mix clk scan_en TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R

# Stitch the scan chains by place
stitch_scan_chains $scan_chains [vt_cell BUFx2 [lindex $vts 0]]

# Give each tied input its own tie cell
# The tie cells are added once the loads have their places, because a tie
# cell put next to a macro or partition pin at the floorplan can land where
# there are no rows. Detailed placement legalizes them.
foreach tie [list [vt_cell TIEHIx1 [lindex $vts 0]]/H [vt_cell TIELOx1 [lindex $vts 0]]/L] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# Buffer the scan enable
buffer_scan_enable scan_en [vt_cell BUFx4 [lindex $vts 0]] 24 8

# Buffer the ports and repair slew, capacitance and fanout in every mode
# Repair skips a net that the mode holds by case analysis, such as the scan
# enable or a BIST select, though it switches in another mode. The case
# analysis is lifted for the repair and set again for timing.
estimate_parasitics -placement
lift_case_analysis
buffer_ports
repair_design
restore_case_analysis

# Legalize and connect the new cells' supplies
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report slew, capacitance and fanout, the scan enable's included
report_scan_enable_slew scan_en
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/3_place.checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/3_place.checks.rpt

report_stage 3_place
report_stage_timing 3_place
write_stage 3_place
