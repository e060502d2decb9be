# Partition landings and outlines of the top

set top_db $::env(IR_TOP_DB)
set out_dir $::env(IR_OUT)
set partition_name crg_part

read_db $top_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Record the outlines for the maps
set out [open $out_dir/outlines.tsv w]
set die [$block getDieArea]
puts $out [join [list die die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $out [join [list [$master getName] [$inst getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
  }
}
close $out

# Find where the top's via stacks land on each partition's pins
# A landing is a via from M6 up inside the partition's outline, on the net
# of one of its supply pins. Its place is written in the partition's own
# coordinates, with the partition's net name and the top's.
set out [open $out_dir/landings.tsv w]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_name} {
    continue
  }
  incr partitions
  if {[$inst getOrient] ne "R0"} {
    error "IR check: [$inst getName] is placed [$inst getOrient], and only R0 is handled"
  }
  set box [$inst getBBox]
  foreach pin {VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "IR check: [$inst getName]/$pin is not connected"
    }
    set count 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        set x [um [expr {([$shape xMin] + [$shape xMax]) / 2 - [$box xMin]}]]
        set y [um [expr {([$shape yMin] + [$shape yMax]) / 2 - [$box yMin]}]]
        puts $out [join [list [$inst getName] $pin [$net getName] $x $y] \t]
        incr count
      }
    }
    if {$count == 0} {
      error "IR check: no via lands on [$inst getName]/$pin"
    }
    puts "IR check: [$inst getName]/$pin on [$net getName], $count landings"
  }
}
close $out
if {$partitions == 0} {
  error "IR check: $top_db holds no $partition_name"
}
