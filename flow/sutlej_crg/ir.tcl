# sutlej_crg static IR drop

source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl

# Load the stage at the typical corner
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_floorplan"}]
set corner TT
set volts $corner_volts($corner)
load_stage $stage $corner
read_constraints
set_wire_parasitics
if {$stage ne "2_floorplan"} {
  estimate_parasitics -placement
}

# Give M8 and M9 a resistance
# The platform gives them none, and the solver stops (PSM-0021) without it.
# Both take the 0.4 ohm a square of the layer below them, as sign-off does.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-10

# Set the rail voltages
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VDD_SW -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Draw the estimated power
# Each cell buffer macro draws its planned 5 mW, and each partition the
# estimate written with its views. Placed cells draw what the timer gives at
# the default activity. On the floorplan the logic is not placed yet, so the
# top's logic estimate is spread over the rows of the strip through the tap
# cells, each tap taking the row length between it and its neighbours. The
# short rows beside the macros hold a tap at each end, so an even share a tap
# had put 27% of the top's power into 2% of the row length, and the port column
# east of the macros read more than twice the drop of the placed design.
source $partition_views/${partition_name}_power.tcl
set partition_w [expr {($partition_power(logic_mw) + $partition_power(macro_mw)) / 1e3}]
foreach inst [insts_of_master fakeram7_64x256] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw / 1e3}]
}
foreach inst [insts_of_master $partition_name] {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
}
if {$stage eq "2_floorplan"} {
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set logic_w [expr {$partition_power(logic_mw) / $partition_power(cell_area_um2) * $cell_area / 1e3}]

  # Find the row length that each tap stands for
  set row_taps [dict create]
  foreach inst [insts_of_master $tap_cell] {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [list [$box xMin] $inst]
  }
  set row_length 0.0
  set shares {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {![dict exists $row_taps [$box yMin]]} {
      continue
    }
    set taps {}
    foreach item [dict get $row_taps [$box yMin]] {
      if {[lindex $item 0] >= [$box xMin] && [lindex $item 0] < [$box xMax]} {
        lappend taps $item
      }
    }
    set taps [lsort -integer -index 0 $taps]
    set count [llength $taps]
    for {set i 0} {$i < $count} {incr i} {
      set west [expr {$i == 0 ? [$box xMin] : ([lindex $taps $i-1 0] + [lindex $taps $i 0]) / 2.0}]
      set east [expr {$i == $count - 1 ? [$box xMax] : ([lindex $taps $i 0] + [lindex $taps $i+1 0]) / 2.0}]
      lappend shares [list [lindex $taps $i 1] [expr {$east - $west}]]
    }
    set row_length [expr {$row_length + [$box dx]}]
  }
  foreach share $shares {
    lassign $share inst length
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_w * $length / $row_length}]
  }
  puts [format "IR drop: top logic %.1f mW spread over %d tap cells" [expr {1e3 * $logic_w}] [llength $shares]]
}

# Solve each rail fed at its bumps
set out [open $report_dir/${stage}_ir.rpt w]
puts $out [format "%-7s %10s %10s %8s" rail worst_mv average_mv worst_pct]
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VDD_SW VSS}}]
foreach net $nets {
  set voltage_file $report_dir/${stage}_ir_$net.csv
  analyze_power_grid -net $net -corner [sta::cmd_scene] -voltage_file $voltage_file

  # Read the drop at every instance pin
  set supply [expr {$net eq "VSS" ? 0.0 : $volts}]
  set fh [open $voltage_file]
  gets $fh header
  set voltage_column [lsearch -exact [split $header ,] Voltage]
  set worst 0.0
  set sum 0.0
  set count 0
  while {[gets $fh line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] $voltage_column] - $supply)}]
    set worst [expr {max($worst, $drop)}]
    set sum [expr {$sum + $drop}]
    incr count
  }
  close $fh
  set line [format "%-7s %10.2f %10.2f %7.2f%%" $net [expr {1e3 * $worst}] \
    [expr {1e3 * $sum / max(1, $count)}] [expr {100 * $worst / $volts}]]
  puts $out $line
  puts "IR drop: $line"
}
close $out
puts "Wrote $report_dir/${stage}_ir.rpt"
