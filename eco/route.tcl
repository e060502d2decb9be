# ECO routing in a scratch session

# The rewired database's DEF is read afresh with every net that the ECO did
# not touch held as special wiring (eco/def_hold.py), which the detailed
# router keeps as it is. The global and the detailed router then see only
# the touched nets. In the database itself the detailed router also moved
# the neighbours of the touched nets and the clock trunks, and refused the
# top's routed port nets (DRT-0415).

source flow/lib/common.tcl
read_views

# Each routing layer's default width, for the held wires
set fh [open $build_dir/eco_widths.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $fh "[$layer getName] [$layer getWidth]"
  }
}
close $fh

# Each via's shapes, for the guards at held nets' via pads
set fh [open $build_dir/eco_vias.txt w]
foreach via [[ord::get_db_tech] getVias] {
  foreach box [$via getBoxes] {
    puts $fh "[$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $fh
if {![file exists $build_dir/eco_guards.txt]} {
  close [open $build_dir/eco_guards.txt w]
}
puts [exec python3 eco/def_hold.py $build_dir/eco_rewired.def $build_dir/eco_touched.txt \
  $build_dir/eco_widths.txt $build_dir/eco_held.def $build_dir/eco_guards.txt $build_dir/eco_vias.txt \
  $build_dir/eco_unguarded.txt]
read_def $build_dir/eco_held.def

# Only the touched nets may be left to route
set block [ord::get_db_block]
set fh [open $build_dir/eco_touched.txt]
set touched [split [string trim [read $fh]] "\n"]
close $fh
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
    if {[$net getName] ni $touched} {
      error "ECO routing: net [$net getName] is regular but not touched"
    }
  }
}
puts "ECO routing: $regular regular nets, all of them touched"

# Block the markers that no guard covers
# eco/def_hold.py guards a held net's corner where it meets a marker's box.
# A marker that meets no such corner becomes an obstruction on its layer
# over its box, the gap between the two corners, so that the touched net
# keeps the layer's spacing from it. A box of no width or height is widened
# to 2 nm across, away from both corners; a box grown into the shapes beside
# it (5 nm at first) left a short that the router could not mend.
set blocked 0
set fh [open $build_dir/eco_unguarded.txt]
foreach line [split [string trim [read $fh]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line layer_name x1 y1 x2 y2
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ECO routing: marker on unknown layer $layer_name"
  }
  set grow_x [expr {$x1 == $x2 ? 1 : 0}]
  set grow_y [expr {$y1 == $y2 ? 1 : 0}]
  odb::dbObstruction_create $block $layer [expr {min($x1, $x2) - $grow_x}] [expr {min($y1, $y2) - $grow_y}] \
    [expr {max($x1, $x2) + $grow_x}] [expr {max($y1, $y2) + $grow_y}]
  incr blocked
}
close $fh
puts "ECO routing: $blocked markers without a guard blocked"

# Route on M2 to M4
# The touched nets reach the cells' pins on M1 through V1. On M2 and M3
# alone, the router left a short between a patch net and a held net at the
# spare flop of the base with the west-edge leaf after 30 iterations, so the
# ECO takes M4 as well; every layer from V4 up stays as the base has it.
# ECO_TOP_LAYER gives other layers where a patch needs them.
set eco_top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$eco_top_layer
global_route -congestion_report_file $report_dir/eco.congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco.drc.rpt -droute_end_iter 30 -verbose 1

# The router's last markers
# Its report lists each violation that remains, and the round fails on any.
set fh [open $report_dir/eco.drc.rpt]
set left [regexp -all -line {^violation type:} [read $fh]]
close $fh
if {$left > 0} {
  error "ECO routing: $left violations remain after detailed routing ($report_dir/eco.drc.rpt)"
}
write_def $build_dir/eco_routed.def
puts "ECO routing: wrote $build_dir/eco_routed.def"
