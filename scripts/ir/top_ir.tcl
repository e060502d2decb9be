# Static IR drop of the top at its bumps

set ::env(BLOCK) sutlej_crg
source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl

set top_db $::env(IR_TOP_DB)
set bump_file $::env(IR_BUMPS)
set out_dir $::env(IR_OUT)
set corner TT
set volts $corner_volts($corner)
set rails {VDD VDD_SW VSS}
set source_size 2.0
set load_scale 1.25
set activity_file $::env(IR_ACTIVITY)
set activity_scope sutlej_crg_tb/dut
set activity_floor_pct 95
source scripts/ir/activity.tcl

# Read the bump list
# Each rail's points stand in a list under its name.
if {![file exists $bump_file]} {
  error "IR check: $bump_file does not exist"
}
set sources [dict create]
set rail ""
set fh [open $bump_file]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*([A-Z_]+)\s*=\s*\[} $line -> name]} {
    set rail $name
    dict set sources $rail {}
  } elseif {$rail ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    if {$layer ne "M9"} {
      error "IR check: $bump_file has a $rail point on $layer, and the solver feeds M9 only"
    }
    dict lappend sources $rail [list $layer $x $y]
  }
}
close $fh

# Load the top at the typical corner
puts "IR check: reading $top_db"
read_db $top_db
read_timing_views $corner
read_constraints
set_wire_parasitics
estimate_parasitics -placement

# Check that every point lies on an M9 strap of its rail
# The solver moves a point that misses its net's wires to the nearest node,
# so a bump list from another floorplan would pass unseen.
set block [ord::get_db_block]
dict for {rail points} $sources {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "IR check: $bump_file names $rail, which $top_db does not hold"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
      }
    }
  }
  set missed 0
  foreach point $points {
    lassign $point layer x y
    set found 0
    foreach strap $straps {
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
    error "IR check: $missed of [llength $points] $rail points in $bump_file lie on no M9 strap of $rail"
  }
}

# Give M8 and M9 a resistance
# The platform gives them none, and the solver stops (PSM-0021) without it.
# Both take the 0.4 ohm a square of the layer below them, as sign-off does.
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.0e-10

# Apply a bad case, when one is given
# A case can change the bump list, the cell buffer macros' power or the
# activity file and its scope.
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  puts "IR check: applying $::env(IR_CASE)"
  source $::env(IR_CASE)
}

# Count the top's power at the timer's default activity
# It is kept for comparison only.
set default_mw [cell_power_mw]
puts [format "IR check: top cells draw %.2f mW at the default activity" $default_mw]

# Count the top's power at the workload's activity
annotate_workload $activity_file $activity_scope [glob rtl/*/*.sv] $activity_floor_pct
set cells_mw [cell_power_mw]
puts [format "IR check: top cells draw %.2f mW at the workload" $cells_mw]

# Read each partition's power and rail
# A partition's power is that of its own copy at the workload.
set partition_mw [dict create]
set fh [open $out_dir/partition_power.tsv]
while {[gets $fh line] >= 0} {
  if {![string match "#*" $line]} {
    dict set partition_mw {*}[split $line \t]
  }
}
close $fh
set partition_rail [dict create]
set fh [open $out_dir/landings.tsv]
while {[gets $fh line] >= 0} {
  lassign [split $line \t] inst pin top_net
  if {$pin eq "VDD"} {
    dict set partition_rail $inst $top_net
  }
}
close $fh

# Draw the power at load_scale times the workload's
# Cells draw what the timer gives at the workload's activity, each cell
# buffer macro its planned 5 mW and each partition what its own analysis
# counted for its copy.
set rams [insts_of_master fakeram7_64x256]
set partitions [lmap inst [insts_of_master $partition_name] {$inst getName}]
set macro_mw [dict create]
foreach inst $rams {
  dict set macro_mw [$inst getName] $ram_mw
}
set rail_mw(VDD) [expr {$cells_mw + [llength $rams] * $ram_mw}]
set rail_mw(VDD_SW) 0.0
set rail_mw(VSS) $rail_mw(VDD)
foreach name $partitions {
  if {![dict exists $partition_mw $name] || ![dict exists $partition_rail $name]} {
    error "IR check: the partition's analysis gives no power for $name"
  }
  set mw [dict get $partition_mw $name]
  dict set macro_mw $name $mw
  set rail [dict get $partition_rail $name]
  set rail_mw($rail) [expr {$rail_mw($rail) + $mw}]
  set rail_mw(VSS) [expr {$rail_mw(VSS) + $mw}]
  puts [format "IR check: %s on %s at %.2f mW" $name $rail $mw]
}
draw_load $load_scale $macro_mw
puts "IR check: cell buffer macros at $ram_mw mW"
foreach rail $rails {
  puts [format "IR check: %s carries %.2f mW at the workload, %.2f mW at %.2f times" \
    $rail $rail_mw($rail) [expr {$load_scale * $rail_mw($rail)}] $load_scale]
}

# Solve each rail fed at its bumps
set out [open $out_dir/top_ir.tsv w]
puts $out "# volts $volts"
puts $out "# scale $load_scale"
puts $out "# cells_mw [format %.3f $cells_mw] default [format %.3f $default_mw]"
foreach rail $rails {
  puts $out "# power $rail [format %.3f $rail_mw($rail)]"
}
foreach rail $rails {
  set supply [expr {$rail eq "VSS" ? 0.0 : $volts}]
  set_pdnsim_net_voltage -net $rail -voltage $supply
  if {![dict exists $sources $rail] || [llength [dict get $sources $rail]] == 0} {
    error "IR check: $bump_file has no source on $rail"
  }
  set source_file $out_dir/sources_$rail.txt
  set fh [open $source_file w]
  foreach point [dict get $sources $rail] {
    lassign $point layer x y
    puts $fh [format "%s, %s, %s, %s" $x $y $source_size $supply]
  }
  close $fh
  set voltage_file $out_dir/top_$rail.csv
  puts "IR check: solving $rail at [llength [dict get $sources $rail]] bump points"
  analyze_power_grid -net $rail -corner [sta::cmd_scene] -vsrc $source_file -voltage_file $voltage_file

  # Split the drops into the partitions' pins and the top's own pins
  # VDD_SW reaches no pin of the top's own.
  set own_pins 0
  set worst 0.0
  set where {0 0}
  set fh [open $voltage_file]
  gets $fh header
  while {[gets $fh line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $supply)}]
    set inst [lindex $fields 0]
    if {$inst in $partitions} {
      puts $out [join [list $rail $inst [format "%.4f" [expr {1e3 * $drop}]] {*}[lrange $fields 3 4]] \t]
    } else {
      incr own_pins
      if {$drop > $worst} {
        set worst $drop
        set where [lrange $fields 3 4]
      }
    }
  }
  close $fh
  if {$own_pins > 0} {
    puts $out [join [list $rail top [format "%.4f" [expr {1e3 * $worst}]] {*}$where] \t]
    puts [format "IR check: %s drops %.2f mV at the top's own pins" $rail [expr {1e3 * $worst}]]
  }
}
close $out
