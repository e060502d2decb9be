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
# back to the pair once the grid is built. M7 also carries signals, so it has
# only the two straps that each region needs.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set m8_width 1.6
set m8_slot 2.6
set m9_width 2.6
set m9_slot 3.6
set top_offset 1.0

# Build the grid of the strip and the die-wide straps
# The vias from M6 up follow the cut pitches that the rule deck needs, which
# are wider than pdngen's own.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_slot - $m8_width}] \
  -pitch [expr {3 * $m8_slot}] -offset $top_offset -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_slot - $m9_width}] \
  -pitch [expr {3 * $m9_slot}] -offset $top_offset -nets {VDD VSS VDD_SW}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the cell buffer macros
# Their M4 supply bars run east and west under the strip's M5 straps.
define_pdn_grid -name cell_buffer -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid cell_buffer -layers {M4 M5}

# Reach the always-on partitions
# Their M6 supply pins run east and west under the die-wide M7 straps.
define_pdn_grid -name always_on -macro -instances [lmap inst $always_on {$inst getName}] \
  -voltage_domains CORE
add_pdn_connect -grid always_on -layers {M6 M7} -cut_pitch 0.078

# Give the pair its own M7 straps
# Each copy of the pair has VDD_SW and VSS straps on M7 over its outline and
# half of each channel beside it, which land on its M6 pins and rise to the
# die-wide M8 straps. The offset counts from the copy's corner, so that its
# straps stay on the slots of the die-wide M7 straps.
proc slot_offset {origin start pitch} {
  set offset [expr {fmod($start - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}
set channel_halo [expr {$partition_channel / 2.0}]
foreach inst $pair {
  set name [$inst getName]
  set grid switched_$name
  define_pdn_grid -name $grid -macro -instances $name -voltage_domains CORE -grid_over_boundary \
    -halo [list $channel_halo 0 $channel_halo 0]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [slot_offset [microns [[$inst getBBox] xMin]] [expr {$core_x + $m7_offset}] $m7_pitch] \
    -nets {VDD_SW VSS}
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
set strip_box [list [$core xMin] [$core yMin] [$core xMax] [[lindex $pair_boxes 0] yMin]]
set loads [list [list VDD $strip_box $top_logic_mw]]
foreach inst [insts_of_master fakeram7_64x256] {
  set box [$inst getBBox]
  lappend loads [list VDD [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $ram_mw]
}
foreach inst [concat $always_on $pair] {
  set box [$inst getBBox]
  lappend loads [list [[[$inst findITerm VDD] getNet] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $partition_mw]
}
array set rail_mw {VDD 0.0 VDD_SW 0.0 VSS 0.0}
foreach load $loads {
  lassign $load rail box mw
  set rail_mw($rail) [expr {$rail_mw($rail) + $mw}]
  set rail_mw(VSS) [expr {$rail_mw(VSS) + $mw}]
}
puts [format "Power grid: VDD %.1f mW, VDD_SW %.1f mW, VSS %.1f mW (top logic %.1f, partition %.1f)" \
  $rail_mw(VDD) $rail_mw(VDD_SW) $rail_mw(VSS) $top_logic_mw $partition_mw]

# Lay out the bump sites
# The sites are on the bump pitch, centred on the die, with every pad inside.
set die [$block getDieArea]
set columns [expr {int(([microns [$die dx]] - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(([microns [$die dy]] - $pad_size) / $bump_pitch) + 1}]
set first_x [expr {([microns [$die dx]] - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {([microns [$die dy]] - ($rows - 1) * $bump_pitch) / 2.0}]

# Weigh each site by the current drawn around it
# A site's tile is the square of one pitch around it, and a load's current is
# spread evenly over its outline.
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set tile [lmap value [list [expr {$x - $bump_pitch / 2}] [expr {$y - $bump_pitch / 2}] \
      [expr {$x + $bump_pitch / 2}] [expr {$y + $bump_pitch / 2}]] {dbu $value}]
    set pad [lmap value [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] \
      [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]] {dbu $value}]
    set demand [dict create VDD 0.0 VDD_SW 0.0]
    foreach load $loads {
      lassign $load rail box mw
      dict set demand $rail [expr {[dict get $demand $rail] + $mw * [overlap $tile $box] / [overlap $box $box]}]
    }
    lappend sites [dict create column $column row $row x $x y $y pad $pad demand $demand rail VSS]
  }
}

# Give the sites to the rails by current
# Each rail gets a count of sites in proportion to its current, so VSS, which
# carries the sum, takes about half. Sites are given one at a time, each to
# the rail and site that serve the most current still unserved, for one bump
# of that rail. A bump serves its own tile fully and its neighbours' in part,
# so the bumps of each rail spread over its loads. VDD_SW can land only over
# the pair, where its straps are, so the other rails leave it enough sites
# there for its count.
set site_count [llength $sites]
set total_mw [expr {$rail_mw(VDD) + $rail_mw(VDD_SW) + $rail_mw(VSS)}]
set quota(VDD_SW) [expr {max([llength $pair], round($site_count * $rail_mw(VDD_SW) / $total_mw))}]
set quota(VDD) [expr {max(1, round($site_count * $rail_mw(VDD) / $total_mw))}]
set quota(VSS) [expr {$site_count - $quota(VDD_SW) - $quota(VDD)}]
set pair_outlines [lmap box $pair_boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
for {set index 0} {$index < $site_count} {incr index} {
  set site [lindex $sites $index]
  set centre [list [dbu [dict get $site x]] [dbu [dict get $site y]]]
  set over_pair 0
  foreach outline $pair_outlines {
    if {[overlap [concat $centre [lmap value $centre {expr {$value + 1}}]] $outline] > 0} {
      set over_pair 1
    }
  }
  set demand [dict get $site demand]
  dict set demand VSS [expr {[dict get $demand VDD] + [dict get $demand VDD_SW]}]
  lset sites $index [dict replace $site rail "" over_pair $over_pair demand $demand]
}

# Share of a bump's current that each site's tile gets from it
proc reach {from to} {
  set steps [expr {abs([dict get $from column] - [dict get $to column]) \
    + abs([dict get $from row] - [dict get $to row])}]
  return [expr {$steps == 0 ? 1.0 : ($steps == 1 ? 0.5 : ($steps == 2 ? 0.25 : 0.0))}]
}
foreach rail {VDD VDD_SW VSS} {
  set unserved($rail) [lmap site $sites {dict get $site demand $rail}]
  set per_bump($rail) [expr {$rail_mw($rail) / $quota($rail)}]
}
proc give_site {rail index weights} {
  global sites quota unserved per_bump
  lset sites $index [dict replace [lindex $sites $index] rail $rail]
  incr quota($rail) -1
  set total_weight [expr [join $weights +]]
  set unserved($rail) [lmap need $unserved($rail) weight $weights {
    expr {$need - $per_bump($rail) * $weight / $total_weight}
  }]
}
while 1 {
  set free_over_pair 0
  foreach site $sites {
    if {[dict get $site rail] eq "" && [dict get $site over_pair]} {
      incr free_over_pair
    }
  }
  set best ""
  foreach rail {VDD VDD_SW VSS} {
    if {$quota($rail) == 0} {
      continue
    }
    for {set index 0} {$index < $site_count} {incr index} {
      set site [lindex $sites $index]
      set over_pair [dict get $site over_pair]
      if {[dict get $site rail] ne "" || ($rail eq "VDD_SW" && !$over_pair)
          || ($rail ne "VDD_SW" && $over_pair && $free_over_pair <= $quota(VDD_SW))} {
        continue
      }
      set weights [lmap other $sites {reach $site $other}]
      set gain 0.0
      foreach weight $weights need $unserved($rail) {
        set gain [expr {$gain + $weight * max(0.0, $need)}]
      }
      set gain [expr {$gain / $per_bump($rail)}]
      if {$best eq "" || $gain > $best_gain} {
        lassign [list $rail $index $gain $weights] best best_index best_gain best_weights
      }
    }
  }
  if {$best eq ""} {
    break
  }
  give_site $best $best_index $best_weights
}
foreach rail {VDD VDD_SW VSS} {
  if {$quota($rail) != 0} {
    error "$rail is $quota($rail) bump sites short"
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
set sources [dict create VDD {} VDD_SW {} VSS {}]
foreach site $sites {
  set rail [dict get $site rail]
  set pad [dict get $site pad]
  set pin [odb::dbBPin_create [$block findBTerm $rail]]
  set landed 0
  foreach strap $straps($rail) {
    if {[overlap $pad $strap] == 0} {
      continue
    }
    set x0 [expr {max([lindex $pad 0], [lindex $strap 0])}]
    set y0 [expr {max([lindex $pad 1], [lindex $strap 1])}]
    set x1 [expr {min([lindex $pad 2], [lindex $strap 2])}]
    set y1 [expr {min([lindex $pad 3], [lindex $strap 3])}]
    odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
    incr landed

    # Record points along the strap under the pad for the sign-off solver
    set x [expr {($x0 + $x1) / 2}]
    for {set y [expr {$y0 + ($x1 - $x0) / 2}]} {$y <= $y1 - ($x1 - $x0) / 2} {incr y [dbu 2.0]} {
      dict lappend sources $rail [list M9 [microns $x] [microns $y]]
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

# Write the pads as sign-off power sources
set out [open $build_dir/power_sources.toml w]
puts $out "# Bump pads of sutlej_crg, as points on the M9 straps under each pad"
puts $out "\[power.sources\]"
foreach rail {VDD VDD_SW VSS} {
  puts $out "$rail = \["
  foreach point [dict get $sources $rail] {
    puts $out [format "  \[\"%s\", %.3f, %.3f\]," {*}$point]
  }
  puts $out "\]"
}
close $out
puts "Wrote $build_dir/power_sources.toml"
