# sutlej_crg power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connect the supplies
# The pair's VDD pins go to the switched rail, every other VDD pin to the
# always-on rail. The two patterns exclude each other, because global_connect
# gives no rule precedence when both match. An inst_pattern takes no bracket
# expression, so the pair is named by alternation.
set pair_pattern "([join $switched_partitions |])$"
add_global_connection -net VDD -inst_pattern "^(?!$pair_pattern).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern "^$pair_pattern" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Check the rail of every partition
set pair {}
set always_on {}
foreach inst [insts_of_master $partition_name] {
  set net [[$inst findITerm VDD] getNet]
  set rail [expr {[$inst getName] in $switched_partitions ? "VDD_SW" : "VDD"}]
  if {$net eq "NULL" || [$net getName] ne $rail} {
    error "[$inst getName]/VDD is not on $rail"
  }
  if {$rail eq "VDD_SW"} {
    lappend pair $inst
  } else {
    lappend always_on $inst
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Lay out the straps above M6
# M8 and M9 carry only supplies. Their straps repeat in sets of three slots
# for VDD, VSS and VDD_SW over the whole die, and the VDD_SW straps are cut
# back to the pair once the grid is built. The rule deck allows at most 2 um
# on M8 and M9, so the straps keep 0.2 um below that, and straps of 1 um or
# more need 1 um between them. M7 also carries the strip's signals, so there
# it has one strap of each rail every 10.8 um.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set m7_partition_pitch 2.7
set top_width 1.8
set top_spacing 1.0
set top_offset 1.0

# Build the grid of the strip and the die-wide straps
# The strip's M5 straps stand at half the partition's pitch, because spots of
# the placed strip draw about 7 W/mm2, and at the partition's pitch the step
# from M5 down to the rails took over a quarter of their drop. The vias from
# M6 up follow the cut pitches that the rule deck needs, which are wider than
# pdngen's own.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $top_width -spacing $top_spacing \
    -pitch [expr {3 * ($top_width + $top_spacing)}] -offset $top_offset -nets {VDD VSS VDD_SW}
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the cell buffer macros
# Their M4 supply bars run east and west under M5 straps of their own, 1.8 um
# apart, because each macro draws 5 mW over 33 x 47 um.
define_pdn_grid -name cell_buffer -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid cell_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3 -nets {VDD VSS}
add_pdn_connect -grid cell_buffer -layers {M4 M5}
add_pdn_connect -grid cell_buffer -layers {M5 M6}

# Give every partition its own M7 straps
# The top's M7 straps land on the partition's M6 pins, and each pin strap
# carries the current of its rows between two landings. At the strip's
# pitch that took 0.4% more drop in the partition than a pin fed along its
# whole length, so over the partitions, where the top routes no signals, the
# straps stand at a quarter of that pitch. The offset counts from the
# partition's corner, so that its straps stay on the slots of the die-wide
# M7 straps. The pair's straps also cover half of each channel beside it.
proc slot_offset {origin start pitch} {
  set offset [expr {fmod($start - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}
set channel_halo [expr {$partition_channel / 2.0}]
foreach inst [concat $always_on $pair] {
  set name [$inst getName]
  set grid partition_$name
  if {$inst in $pair} {
    set nets {VDD_SW VSS}
    define_pdn_grid -name $grid -macro -instances $name -voltage_domains CORE -grid_over_boundary \
      -halo [list $channel_halo 0 $channel_halo 0]
  } else {
    set nets {VDD VSS}
    define_pdn_grid -name $grid -macro -instances $name -voltage_domains CORE
  }
  set offset [slot_offset [microns [[$inst getBBox] xMin]] [expr {$core_x + $m7_offset}] $m7_partition_pitch]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$m7_partition_pitch / 2 - $m7_width}] \
    -pitch $m7_partition_pitch -offset $offset -nets $nets
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}

pdngen

# Cut VDD_SW back to the pair
# Shapes of VDD_SW outside the span of the pair go, and straps that run
# across its edge are cut at it. A strap that lies along the edge goes whole,
# since a sliver of it would keep no via.
set pair_boxes [lmap inst $pair {$inst getBBox}]
set pair_span [list \
  [lindex [lsort -integer [lmap box $pair_boxes {$box xMin}]] 0] \
  [lindex [lsort -integer [lmap box $pair_boxes {$box yMin}]] 0] \
  [lindex [lsort -integer [lmap box $pair_boxes {$box xMax}]] end] \
  [lindex [lsort -integer [lmap box $pair_boxes {$box yMax}]] end]]
lassign $pair_span span_x0 span_y0 span_x1 span_y1
set removed 0
set clipped 0
foreach swire [[$block findNet VDD_SW] getSWires] {
  foreach shape [$swire getWires] {
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    if {$x0 >= $span_x0 && $x1 <= $span_x1 && $y0 >= $span_y0 && $y1 <= $span_y1} {
      continue
    }
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    if {[$shape isVia] || ($horizontal && ($y0 < $span_y0 || $y1 > $span_y1 || $x1 <= $span_x0 || $x0 >= $span_x1))
        || (!$horizontal && ($x0 < $span_x0 || $x1 > $span_x1 || $y1 <= $span_y0 || $y0 >= $span_y1))} {
      odb::dbSBox_destroy $shape
      incr removed
      continue
    }
    set layer [$shape getTechLayer]
    set type [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $swire $layer [expr {max($x0, $span_x0)}] [expr {max($y0, $span_y0)}] \
      [expr {min($x1, $span_x1)}] [expr {min($y1, $span_y1)}] $type
    incr clipped
  }
}
puts "Power grid: $removed VDD_SW shapes removed and $clipped clipped outside the pair"

# Estimate the current of each rail
# The partitions count their logic at the power of their own placed view and
# 3 mW for each regfile, the cell buffer macros 5 mW each, and the top's
# logic at the partition's power for each square micron of cells.
source $partition_views/${partition_name}_power.tcl
set partition_mw [expr {$partition_power(logic_mw) + $partition_power(macro_mw)}]
set top_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_cell_area [expr {$top_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set top_logic_mw [expr {$partition_power(logic_mw) / $partition_power(cell_area_um2) * $top_cell_area}]
set rail_mw(VDD) [expr {$top_logic_mw + [llength [insts_of_master fakeram7_64x256]] * $ram_mw \
  + [llength $always_on] * $partition_mw}]
set rail_mw(VDD_SW) [expr {[llength $pair] * $partition_mw}]
set rail_mw(VSS) [expr {$rail_mw(VDD) + $rail_mw(VDD_SW)}]
puts [format "Power grid: VDD %.1f mW, VDD_SW %.1f mW, VSS %.1f mW (top logic %.1f, partition %.1f)" \
  $rail_mw(VDD) $rail_mw(VDD_SW) $rail_mw(VSS) $top_logic_mw $partition_mw]

# Lay out the bump sites
# The sites are on the bump pitch, centred on the die, with every pad inside.
set die [$block getDieArea]
set columns [expr {int(([microns [$die dx]] - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(([microns [$die dy]] - $pad_size) / $bump_pitch) + 1}]
set first_x [expr {([microns [$die dx]] - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {([microns [$die dy]] - ($rows - 1) * $bump_pitch) / 2.0}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set pad [lmap value [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] \
      [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]] {dbu $value}]
    lappend sites [dict create index [llength $sites] column $column row $row x $x y $y pad $pad]
  }
}

# Give the sites to the rails
# VSS returns the current of both supplies, so it takes every other site of
# a checkerboard, where it matches its share of the current and every supply
# bump has ground bumps on its four sides. The other sites go to VDD_SW over
# the pair and to VDD elsewhere. The cell buffer macros draw about 3 W/mm2
# at the strip's east end, under the pair, so a supply site among the two
# nearest each macro goes to VDD even over the pair. Without that the east
# macro's nearest VDD bump was 50 um away, and it was the worst point of VDD.
proc inside {box x y} {
  return [expr {[dbu $x] > [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] > [$box yMin] && [dbu $y] < [$box yMax]}]
}
foreach site $sites {
  set x [dict get $site x]
  set y [dict get $site y]
  if {([dict get $site column] + [dict get $site row]) % 2 == $ground_site_parity} {
    set rail VSS
  } elseif {[lsearch -exact [lmap box $pair_boxes {inside $box $x $y}] 1] >= 0} {
    set rail VDD_SW
  } else {
    set rail VDD
  }
  lset sites [dict get $site index] [dict replace $site rail $rail]
}
foreach inst [insts_of_master fakeram7_64x256] {
  set box [$inst getBBox]
  set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest [lsort -real -index 0 [lmap site $sites {
    list [expr {hypot([dict get $site x] - $centre_x, [dict get $site y] - $centre_y)}] [dict get $site index]
  }]]
  foreach item [lrange $nearest 0 1] {
    set index [lindex $item 1]
    if {[dict get [lindex $sites $index] rail] eq "VDD_SW"} {
      lset sites $index [dict replace [lindex $sites $index] rail VDD]
    }
  }
}

# Check that each copy of the pair has a bump of its own
foreach inst $pair box $pair_boxes {
  set count 0
  foreach site $sites {
    if {[dict get $site rail] eq "VDD_SW" && [inside $box [dict get $site x] [dict get $site y]]} {
      incr count
    }
  }
  if {$count == 0} {
    error "[$inst getName] has no VDD_SW bump over it"
  }
}

# Make each pad a supply pin
# A pad lands on the M9 straps of its rail that run under it, so its current
# enters the grid over the pad's whole area.
set m9 [$tech findLayer M9]
foreach net_name {VDD VDD_SW VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach site $sites {
  set rail [dict get $site rail]
  lassign [dict get $site pad] pad_x0 pad_y0 pad_x1 pad_y1
  set pin [odb::dbBPin_create [$block findBTerm $rail]]
  set landed 0
  foreach strap $straps($rail) {
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
    set x0 [expr {max($pad_x0, $strap_x0)}]
    set y0 [expr {max($pad_y0, $strap_y0)}]
    set x1 [expr {min($pad_x1, $strap_x1)}]
    set y1 [expr {min($pad_y1, $strap_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
      incr landed
    }
  }
  if {$landed == 0} {
    error "the $rail pad at ([dict get $site x], [dict get $site y]) has no $rail strap under it"
  }
  $pin setPlacementStatus FIRM
}

# Report the bump plan
foreach rail {VDD VDD_SW VSS} {
  set count [llength [lsearch -all -exact [lmap site $sites {dict get $site rail}] $rail]]
  puts [format "Power grid: %-6s %2d bumps, %.1f mW, %.2f mA a bump" $rail $count $rail_mw($rail) \
    [expr {$rail_mw($rail) / $count / $corner_volts(TT)}]]
}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "Power grid: y %6.1f" [expr {$first_y + $row * $bump_pitch}]]
  foreach site $sites {
    if {[dict get $site row] == $row} {
      append line [format " %-6s" [dict get $site rail]]
    }
  }
  puts $line
}
