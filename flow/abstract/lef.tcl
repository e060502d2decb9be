# Partition abstract LEF

set block_name crg_part
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
set out_dir build/abstract
file mkdir $out_dir

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block_name"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Block the partition's routing layers over its whole outline
# The partition routes up to M6, so the top may cross it on M7 and above only.
# Its own wires leave gaps on every layer, and the outline's margin is open.
set die [$block getDieArea]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Cut the supply pins into pieces
# The top's IR solver draws a block's current at the centre of each pin
# shape, so a pin that spans the partition would take all its current in one
# spot. Pieces one M5 strap pitch long, where the partition's own current
# leaves its M6 straps, spread the current as the partition draws it. The
# pieces overlap slightly, so that each strap stays one shape in the top.
set piece 5.4
set piece_dbu [expr {round($piece * [$block getDbUnitsPerMicron])}]
set overlap [expr {[$tech getManufacturingGrid]}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set start [expr {$horizontal ? $x0 : $y0}]
    set end [expr {$horizontal ? $x1 : $y1}]
    for {set from $start} {$from < $end} {incr from $piece_dbu} {
      set to [expr {min($end, $from + $piece_dbu + $overlap)}]
      if {$horizontal} {
        odb::dbBox_create $bpin $layer $from $y0 $to $y1
      } else {
        odb::dbBox_create $bpin $layer $x0 $from $x1 $to
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $out_dir/$block_name.lef
puts [format "Wrote %s/%s.lef from %s, outline %.3f x %.3f um" $out_dir $block_name $stage \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
