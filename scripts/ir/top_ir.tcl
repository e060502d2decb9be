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
# A case can change the bump list or the cell buffer macros' power.
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  puts "IR check: applying $::env(IR_CASE)"
  source $::env(IR_CASE)
}

# Draw the power
# Cells draw what the timer gives at the default activity. Each cell buffer
# macro draws its planned 5 mW, and each partition what its own analysis
# counted.
set fh [open $out_dir/partition_power.tsv]
set partition_mw [string trim [read $fh]]
close $fh
foreach inst [insts_of_master fakeram7_64x256] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_mw / 1e3}]
}
set partitions [lmap inst [insts_of_master $partition_name] {$inst getName}]
foreach name $partitions {
  set_pdnsim_inst_power -inst $name -power [expr {$partition_mw / 1e3}]
}
puts "IR check: cell buffer macros at $ram_mw mW, partitions at $partition_mw mW"

# Solve each rail fed at its bumps
set out [open $out_dir/top_ir.tsv w]
puts $out "# volts $volts"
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
