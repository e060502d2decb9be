# Supply strap ends beside the block's pins
#
# A partition's core stands one row (0.27 um) inside its die, so the grid's
# upright M5 straps end 31 nm from the 0.216 um pins on the die's south
# edge, where the kit's deck asks 40 nm of end spacing on M5 (rule M5.S.2).
# pdngen does not see the pins. Where a strap's end, or the via stack that
# ends it, lies closer than the clearance to a pin on the same layer that it
# faces, the stack is removed and the strap ends at the next via that it
# keeps. The row's rail stays fed by its other straps.

# Layer boxes of a special box: a wire's own, or a via's layers
proc strap_ends_boxes {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  lassign [$sbox getViaXY] vx vy
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$sbox getTechVia]
  }
  set boxes {}
  foreach b [$via getBoxes] {
    set layer [$b getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend boxes [list [$layer getName] [expr {[$b xMin] + $vx}] [expr {[$b yMin] + $vy}] \
      [expr {[$b xMax] + $vx}] [expr {[$b yMax] + $vy}]]
  }
  return $boxes
}

# Pull back every strap end that faces a pin within clearance_um; return the
# number of ends pulled back. Each removed shape is kept in ::strap_ends_removed
# and each new end in ::strap_ends_added, for restore_strap_ends.
proc pull_back_strap_ends {clearance_um} {
  set ::strap_ends_removed {}
  set ::strap_ends_added {}
  set block [ord::get_db_block]
  set gap [expr {round($clearance_um * [$block getDbUnitsPerMicron])}]

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach b [$bpin getBoxes] {
        lappend pins [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }

  set pulled 0
  set gone [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set vias {}
      set wires {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend vias $sbox
        } else {
          lappend wires $sbox
        }
      }
      foreach wire $wires {
        if {[dict exists $gone $wire]} {
          continue
        }
        set layer [$wire getTechLayer]
        set lname [$layer getName]
        set x0 [$wire xMin]
        set y0 [$wire yMin]
        set x1 [$wire xMax]
        set y1 [$wire yMax]
        set upright [expr {($y1 - $y0) > ($x1 - $x0)}]
        foreach pin $pins {
          lassign $pin pl px0 py0 px1 py1
          if {$pl ne $lname} {
            continue
          }
          # The zone of the strap's length that must stay clear of the pin,
          # and which end of the strap faces it
          if {$upright} {
            if {$px1 <= $x0 || $px0 >= $x1} {
              continue
            }
            if {$py1 <= $y0 && $y0 - $py1 < $gap} {
              set end low
              set limit [expr {$py1 + $gap}]
            } elseif {$py0 >= $y1 && $py0 - $y1 < $gap} {
              set end high
              set limit [expr {$py0 - $gap}]
            } else {
              continue
            }
          } else {
            if {$py1 <= $y0 || $py0 >= $y1} {
              continue
            }
            if {$px1 <= $x0 && $x0 - $px1 < $gap} {
              set end low
              set limit [expr {$px1 + $gap}]
            } elseif {$px0 >= $x1 && $px0 - $x1 < $gap} {
              set end high
              set limit [expr {$px0 - $gap}]
            } else {
              continue
            }
          }

          # Vias on the strap: those whose shape on its layer enters the
          # zone are removed with every via of the stack at their place,
          # and the strap ends at the farthest edge of those it keeps
          set doomed_places {}
          set kept {}
          foreach via $vias {
            foreach vb [strap_ends_boxes $via] {
              lassign $vb vl vx0 vy0 vx1 vy1
              if {$vl ne $lname || $vx1 <= $x0 || $vx0 >= $x1 || $vy1 <= $y0 || $vy0 >= $y1} {
                continue
              }
              set lo [expr {$upright ? $vy0 : $vx0}]
              set hi [expr {$upright ? $vy1 : $vx1}]
              if {($end eq "low" && $lo < $limit) || ($end eq "high" && $hi > $limit)} {
                lappend doomed_places [$via getViaXY]
              } else {
                lappend kept [expr {$end eq "low" ? $lo : $hi}]
              }
            }
          }
          if {[llength $kept] == 0} {
            error "strap of [$net getName] on $lname at ($x0 $y0 $x1 $y1) keeps no via once pulled back from pin at ($px0 $py0 $px1 $py1)"
          }
          set new_end [expr {$end eq "low" ? [tcl::mathfunc::min {*}$kept] : [tcl::mathfunc::max {*}$kept]}]
          # The stack's lower vias may stand in another special wire of the
          # net, with the rails
          set remaining {}
          foreach other_swire [$net getSWires] {
            foreach via [$other_swire getWires] {
              if {![$via isVia]} {
                # A patch of metal that pdngen centred on the stack goes too
                set centre [list [expr {([$via xMin] + [$via xMax]) / 2}] [expr {([$via yMin] + [$via yMax]) / 2}]]
                if {$via ne $wire && [lsearch -exact $doomed_places $centre] >= 0} {
                  lappend ::strap_ends_removed [strap_ends_record $other_swire $via]
                  dict set gone $via 1
                  odb::dbSBox_destroy $via
                }
                continue
              }
              if {[lsearch -exact $doomed_places [$via getViaXY]] >= 0} {
                lappend ::strap_ends_removed [strap_ends_record $other_swire $via]
                odb::dbSBox_destroy $via
              } elseif {$other_swire eq $swire} {
                lappend remaining $via
              }
            }
          }
          set vias $remaining
          set shape [$wire getWireShapeType]
          set added_at [lsearch -exact $::strap_ends_added $wire]
          if {$added_at >= 0} {
            # A strap shortened once already: its first end was added here
            set ::strap_ends_added [lreplace $::strap_ends_added $added_at $added_at]
          } else {
            lappend ::strap_ends_removed [strap_ends_record $swire $wire]
          }
          odb::dbSBox_destroy $wire
          if {$upright} {
            if {$end eq "low"} { set y0 $new_end } else { set y1 $new_end }
          } else {
            if {$end eq "low"} { set x0 $new_end } else { set x1 $new_end }
          }
          set wire [odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape]
          lappend ::strap_ends_added $wire
          puts "Strap of [$net getName] on $lname pulled back to ($x0 $y0 $x1 $y1) from the pin at\
            ($px0 $py0 $px1 $py1), [llength [lsort -unique $doomed_places]] via stack(s) removed"
          incr pulled
        }
      }
    }
  }
  return $pulled
}

# What recreates a special box as it stood
proc strap_ends_record {swire sbox} {
  if {[$sbox isVia]} {
    lassign [$sbox getViaXY] vx vy
    set via [$sbox getBlockVia]
    if {$via eq "NULL" || $via eq ""} {
      return [list $swire tech_via [$sbox getTechVia] $vx $vy [$sbox getWireShapeType]]
    }
    return [list $swire block_via $via $vx $vy [$sbox getWireShapeType]]
  }
  return [list $swire wire [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
    [$sbox getWireShapeType]]
}

# Put the grid back as pdngen built it: remove each shortened strap and
# recreate every removed shape
proc restore_strap_ends {} {
  foreach wire $::strap_ends_added {
    odb::dbSBox_destroy $wire
  }
  foreach record $::strap_ends_removed {
    lassign $record swire kind
    switch -- $kind {
      wire {
        lassign $record swire kind layer x0 y0 x1 y1 shape
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      }
      tech_via - block_via {
        lassign $record swire kind via vx vy shape
        odb::dbSBox_create $swire $via $vx $vy $shape
      }
    }
  }
  set ::strap_ends_added {}
  set ::strap_ends_removed {}
}
