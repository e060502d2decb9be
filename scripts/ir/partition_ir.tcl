# Static IR drop inside the partition

set ::env(BLOCK) crg_part
source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl

set part_db $::env(IR_PART_DB)
set out_dir $::env(IR_OUT)
set corner TT
set volts $corner_volts($corner)
set regfile_mw 3.0

# Load the partition at the typical corner
puts "IR check: reading $part_db"
read_db $part_db
read_timing_views $corner
read_constraints
set_wire_parasitics
estimate_parasitics -placement

# Count the partition's power
# Cells draw what the timer gives at the default activity, and each regfile
# draws its planned 3 mW.
set logic_w 0.0
set regfiles [insts_of_master fakeregfile_128x64]
foreach inst [get_cells *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    set logic_w [expr {$logic_w + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
}
foreach inst $regfiles {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$regfile_mw / 1e3}]
}
set total_mw [expr {1e3 * $logic_w + [llength $regfiles] * $regfile_mw}]
set out [open $out_dir/partition_power.tsv w]
puts $out [format "%.3f" $total_mw]
close $out
puts [format "IR check: partition draws %.2f mW (cells %.2f, %d regfiles)" $total_mw \
  [expr {1e3 * $logic_w}] [llength $regfiles]]

# Record the macros' outlines for the maps
set out [open $out_dir/partition_outlines.tsv w]
foreach inst $regfiles {
  set box [$inst getBBox]
  puts $out [join [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] \t]
}
close $out

# Read the landings of every copy
set landings [dict create]
set fh [open $out_dir/landings.tsv]
while {[gets $fh line] >= 0} {
  lassign [split $line \t] inst pin top_net x y
  dict lappend landings [list $inst $pin $top_net] [list $x $y]
}
close $fh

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
