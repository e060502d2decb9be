# Spare cells

# Place a spare cluster on a grid square of the rows
# The rows' bounding box is cut into squares of about spare_pitch microns.
# A square whose rows cover at least a twentieth of it takes one cluster, at
# the row point nearest its centre. Returns a list of {x y} in DBU.
proc spare_sites {pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set columns [expr {max(1, int(ceil(($x1 - $x0) / double($pitch * $dbu))))}]
  set lines [expr {max(1, int(ceil(($y1 - $y0) / double($pitch * $dbu))))}]
  set width [expr {($x1 - $x0) / double($columns)}]
  set height [expr {($y1 - $y0) / double($lines)}]

  # Keep a cluster clear of a row's ends, or centred on a short row
  set inset [expr {4 * $dbu}]
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set sx0 [expr {$x0 + $column * $width}]
      set sy0 [expr {$y0 + $line * $height}]
      set sx1 [expr {$sx0 + $width}]
      set sy1 [expr {$sy0 + $height}]
      set cx [expr {($sx0 + $sx1) / 2.0}]
      set cy [expr {($sy0 + $sy1) / 2.0}]
      set covered 0.0
      set best {}
      set best_distance 1e18
      foreach row $rows {
        set box [$row getBBox]
        set ox [expr {min($sx1, [$box xMax]) - max($sx0, [$box xMin])}]
        set oy [expr {min($sy1, [$box yMax]) - max($sy0, [$box yMin])}]
        if {$ox <= 0 || $oy <= 0} {
          continue
        }
        set covered [expr {$covered + $ox * $oy}]
        set margin [expr {min($inset, ([$box xMax] - [$box xMin]) / 2)}]
        set px [expr {min(max($cx, [$box xMin] + $margin), [$box xMax] - $margin)}]
        set py [$box yMin]
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list [expr {int($px)}] $py]
        }
      }
      if {$covered >= 0.05 * $width * $height && $best ne ""} {
        lappend sites $best
      }
    }
  }
  return $sites
}

# Insert the spare clusters
# Each cluster holds the whole mix, {name master} pairs, with every input on
# the cluster's own tie-low cell and every output open, and the async pins of
# the flops on a tie-high cell of their own. A tie net's name ends in _net,
# since a Verilog netlist cannot give a net and a cell one name. A scan
# flop's clock goes to the net of clock_port, so that the tree takes it as a
# sink, and its SE to the scan enable; its SI takes its own QN until the
# chains are stitched. A flop that is not a scan flop keeps its clock on the
# tie-low cell. Gates and ties get dont_touch, flops do not, since the tree
# builder stops at a dont_touch sink.
proc insert_spare_cells {pitch mix clock_port enable_port tie_low tie_high} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spare cells: no net on $clock_port or $enable_port"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Give a cluster a tie-high cell only for flops with async pins
  set need_high 0
  foreach entry $mix {
    set master [$db findMaster [lindex $entry 1]]
    if {$master ne "NULL" && [$master findMTerm SETN] ne "NULL"} {
      set need_high 1
    }
  }

  set sites [spare_sites $pitch]
  set held {}
  set cluster 0
  set count 0
  set flops 0
  foreach site $sites {
    lassign $site x y
    set prefix spare_${cluster}

    # Create the cluster's input ties
    set low_cell [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tie_low]
    set low_net [odb::dbNet_create $block ${prefix}_tie_low_net]
    [$low_cell findITerm L] connect $low_net
    set cells [list $low_cell]
    if {$need_high} {
      set high_cell [odb::dbInst_create $block [$db findMaster $tie_high] ${prefix}_tie_high]
      set high_net [odb::dbNet_create $block ${prefix}_tie_high_net]
      [$high_cell findITerm H] connect $high_net
      lappend held $high_cell
      lappend cells $high_cell
    }

    # Create the mix
    foreach entry $mix {
      lassign $entry name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      lappend cells $inst
      set sequential [expr {[string match *DFF* $master_name] || [string match SDF* $master_name]}]
      set scan [string match SDFH* $master_name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$scan && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$scan && $pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$sequential && $pin in {SETN RESETN}} {
          $iterm connect $high_net
        } elseif {$scan && $pin eq "SI"} {
          set output_net [odb::dbNet_create $block ${prefix}_${name}_qn]
          [$inst findITerm QN] connect $output_net
          $iterm connect $output_net
        } else {
          $iterm connect $low_net
        }
      }
      if {$sequential} {
        incr flops
      } else {
        lappend held $inst
      }
    }
    lappend held $low_cell

    # Stack the cluster in rows about its site
    # Detailed placement legalizes the cells, which land within a few
    # microns of the site.
    set offset 0
    set line 0
    foreach inst $cells {
      $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      if {$offset > 3 * $dbu} {
        set offset 0
        incr line
      }
      incr count
    }
    incr cluster
  }
  # Connect the supplies before dont_touch, which global_connect skips
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  puts "Spare cells: $cluster clusters of [expr {[llength $mix] + 1 + $need_high}] cells, $count cells, $flops flops, pitch $pitch um"
  return $cluster
}
