# Static IR drop inside the partition

set ::env(BLOCK) crg_part
source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl

set part_db $::env(IR_PART_DB)
set out_dir $::env(IR_OUT)
set corner TT
set volts $corner_volts($corner)
set regfile_mw 3.0
set load_scale 1.25
set activity_file $::env(IR_ACTIVITY)
set activity_scope sutlej_crg_tb/dut
set activity_floor_pct 95
source scripts/ir/activity.tcl

# Load the partition at the typical corner
puts "IR check: reading $part_db"
read_db $part_db
read_timing_views $corner
read_constraints
set_wire_parasitics
estimate_parasitics -placement

# Count the partition's power at the timer's default activity
# It is kept for comparison only.
set regfiles [insts_of_master fakeregfile_128x64]
set default_mw [cell_power_mw]
puts [format "IR check: partition cells draw %.2f mW at the default activity" $default_mw]

# Read the copies from the top's landings
set landings [dict create]
set fh [open $out_dir/landings.tsv]
while {[gets $fh line] >= 0} {
  lassign [split $line \t] inst pin top_net x y
  dict lappend landings [list $inst $pin $top_net] [list $x $y]
}
close $fh
set copies [lsort -unique [lmap key [dict keys $landings] {lindex $key 0}]]

# Count each copy's power at its own workload activity
# Every copy is the same netlist, so each annotation covers the same pins
# and replaces the one before.
set rtl_files [glob rtl/*/*.sv]
set copy_mw [dict create]
foreach copy $copies {
  annotate_workload $activity_file $activity_scope/$copy $rtl_files $activity_floor_pct
  set cells_mw [cell_power_mw]
  dict set copy_mw $copy [expr {$cells_mw + [llength $regfiles] * $regfile_mw}]
  puts [format "IR check: %s draws %.2f mW at the workload (cells %.2f, %d regfiles)" \
    $copy [dict get $copy_mw $copy] $cells_mw [llength $regfiles]]
}

# Load the solver with the busiest copy's activity
# The copies share this one analysis, so the busiest sets each copy's drop.
set busiest [lindex [lsort -real -decreasing -stride 2 -index 1 $copy_mw] 0]
if {$busiest ne [lindex $copies end]} {
  annotate_workload $activity_file $activity_scope/$busiest $rtl_files $activity_floor_pct
}
set macro_mw [dict create]
foreach inst $regfiles {
  dict set macro_mw [$inst getName] $regfile_mw
}
draw_load $load_scale $macro_mw
puts [format "IR check: solving at %.2f times %s's %.2f mW, %.2f mW" $load_scale $busiest \
  [dict get $copy_mw $busiest] [expr {$load_scale * [dict get $copy_mw $busiest]}]]
set out [open $out_dir/partition_power.tsv w]
puts $out "# default_cells_mw [format %.3f $default_mw]"
puts $out "# busiest $busiest"
dict for {copy mw} $copy_mw {
  puts $out [join [list $copy [format "%.3f" $mw]] \t]
}
close $out

# Record the macros' outlines for the maps
set out [open $out_dir/partition_outlines.tsv w]
foreach inst $regfiles {
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $out

# Check that every landing meets an M6 pin strap of its net
# The solver moves a source that misses its net's wires to the nearest node,
# so a top built on other partition views would pass unseen.
set block [ord::get_db_block]
foreach pin {VDD VSS} {
  set straps($pin) {}
  foreach swire [[$block findNet $pin] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
        lappend straps($pin) [list [microns [$shape xMin]] [microns [$shape yMin]] \
          [microns [$shape xMax]] [microns [$shape yMax]]]
      }
    }
  }
}
dict for {key points} $landings {
  lassign $key inst pin top_net
  set missed 0
  foreach point $points {
    lassign $point x y
    set found 0
    foreach strap $straps($pin) {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missed
    }
  }
  if {$missed > 0} {
    error "IR check: $missed of [llength $points] landings on $inst/$pin meet no M6 strap of $pin in $part_db"
  }
}

# Solve each copy's nets fed where the top lands on its pins
# Each landing becomes a source the size of a via stack, so the M6 pin
# straps between two landings count as the partition's own drop.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set out [open $out_dir/partition_ir.tsv w]
dict for {key points} $landings {
  lassign $key inst pin top_net
  set supply [expr {$pin eq "VSS" ? 0.0 : $volts}]
  set source_file $out_dir/sources_${inst}_$pin.txt
  set fh [open $source_file w]
  foreach point $points {
    puts $fh [format "%s, %s, 0.5, %s" {*}$point $supply]
  }
  close $fh
  set voltage_file $out_dir/partition_${inst}_$pin.csv
  puts "IR check: solving $inst/$pin at [llength $points] landings"
  analyze_power_grid -net $pin -corner [sta::cmd_scene] -vsrc $source_file -voltage_file $voltage_file

  # Take the worst drop at any cell or macro pin
  set fh [open $voltage_file]
  gets $fh header
  set worst 0.0
  set where {0 0}
  while {[gets $fh line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $supply)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 3 4]
    }
  }
  close $fh
  puts $out [join [list $inst $pin $top_net [format "%.4f" [expr {1e3 * $worst}]] {*}$where] \t]
  puts [format "IR check: %s/%s drops %.2f mV inside the partition" $inst $pin [expr {1e3 * $worst}]]
}
close $out
