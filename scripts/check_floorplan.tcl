# Floorplan and scan check

# Targets of the specification
set target_utilization 0.54
set utilization_tolerance 0.02
set target_signal_layers {M2 M3 M4 M5 M6}
set target_supply_layer M6
set clock_port clk
set clock_offset_limit 2.0

set block_name $::env(BLOCK)
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/$block_name"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block_name"}]
source flow/lib/platform.tcl
source flow/lib/floorplan_procs.tcl
source $block_dir/setup.tcl

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_micron}]
}

# Apply a bad case, when one is given
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "Applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set failures {}
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures $name
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization
puts "Checking utilization"
set used 0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Check macro keep-outs
puts "Checking macro keep-outs"
set minimum_halo [expr {round($macro_halo * $dbu_per_micron)}]
set intruders 0
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    verdict halo_[$macro getName] 0 "no halo"
    continue
  }
  set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  set smallest [tcl::mathfunc::min {*}$sides]
  verdict halo_[$macro getName] [expr {$smallest >= $minimum_halo}] \
    "halo [join [lmap side $sides {um $side}] { }] um, at least $macro_halo um"
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
      puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# Check pin sides
puts "Checking pin sides"
set off_side 0
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "  [$bterm getName] is not placed"
    incr off_side
    continue
  }
  foreach pin $pins {
    if {[[$pin getBBox] yMin] != [$die yMin]} {
      puts "  [$bterm getName] is not on the south edge"
      incr off_side
    }
  }
}
verdict pins_south [expr {$off_side == 0 && $pin_count > 0}] "$off_side of $pin_count pins off the south edge"
set clock_pins [[$block findBTerm $clock_port] getBPins]
set clock_box [[lindex $clock_pins 0] getBBox]
set clock_offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
verdict clock_pin_middle [expr {abs($clock_offset) <= $clock_offset_limit}] \
  [format "%s is %.2f um from the middle of the south edge, limit %.1f" $clock_port $clock_offset $clock_offset_limit]

# Check macro orientation
# Every macro stands upright with its signal pins on one long edge, and that
# edge faces its pair's column. Across the column, the nearest macro must be
# the other bank of the same parity with its pins facing back, and the column
# must hold both halos and both hold strips. A pin edge that faces the die
# edge or another macro's back fails.
puts "Checking macro orientation"
set buffer_master [[ord::get_db] findMaster [vt_cell BUFx2 [lindex $vts 0]]]
set buffer_area [expr {[um [$buffer_master getWidth]] * [um [$buffer_master getHeight]]}]
foreach macro $macros {
  set box [$macro getBBox]
  set sides {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set side inside
    if {[$pin_box xMin] == [$box xMin]} {
      set side west
    } elseif {[$pin_box xMax] == [$box xMax]} {
      set side east
    } elseif {[$pin_box yMin] == [$box yMin]} {
      set side south
    } elseif {[$pin_box yMax] == [$box yMax]} {
      set side north
    }
    dict incr sides $side
  }
  set pin_side [expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "mixed"}]
  set facing($macro) $pin_side
  set inputs [macro_logic_inputs $macro]
  set hold_strip($macro) [expr {$inputs * $hold_buffers_per_input * $buffer_area / \
    ($hold_buffer_density * [um [$box getDY]])}]
  verdict macro_upright_[$macro getName] \
    [expr {[$box getDY] > [$box getDX] && $pin_side in {west east}}] \
    "orientation [$macro getOrient], signal pins on the [join [dict keys $sides] { and }] edge"
}

foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {$facing($macro) ni {west east}} {
    continue
  }

  # Find the nearest macro across the pin edge
  set nearest ""
  set gap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    if {$facing($macro) eq "east"} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    }
    if {$distance >= 0 && ($nearest eq "" || $distance < $gap)} {
      set nearest $other
      set gap $distance
    }
  }
  if {$nearest eq ""} {
    verdict pin_edge_$name 0 "pins face the $facing($macro) die edge, not a bank column"
    continue
  }

  # Hold the partner and the column to the pair
  set partner [$nearest getName]
  set back [dict get {east west west east} $facing($macro)]
  set same_pair [expr {[regexp {g_(pend|outs)\W*(\d+)} $name -> kind parity] &&
    [regexp {g_(pend|outs)\W*(\d+)} $partner -> other_kind other_parity] &&
    $kind ne $other_kind && $parity == $other_parity}]
  set needed [expr {2 * $macro_halo + $hold_strip($macro) + $hold_strip($nearest)}]
  set column [um $gap]
  verdict pin_edge_$name \
    [expr {$facing($nearest) eq $back && $same_pair && $column >= $needed - 1e-6}] \
    [format "pins face %s across %.2f um (at least %.2f), whose pins face %s" \
      $partner $column $needed $facing($nearest)]
}

# Check scan
puts "Checking scan"
set plain_flops 0
set scan_flops 0
foreach inst $cells {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    continue
  }
  set excepted 0
  foreach pattern $scan_exceptions {
    if {[string match $pattern $name]} {
      set excepted 1
    }
  }
  if {!$excepted} {
    puts "  $name is a [[$inst getMaster] getName], not a scan flop"
    incr plain_flops
  }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $plain_flops sequential cells neither scan nor listed"
puts "NOTE scan_chains: chains are stitched after global placement in a later stage; their order is not judged here"

# Check routing layers
puts "Checking routing layers"
set lowest [lindex $target_signal_layers 0]
set highest [lindex $target_signal_layers end]
verdict signal_layer_setting [expr {$min_signal_layer eq $lowest && $max_signal_layer eq $highest}] \
  "flow routes signals on $min_signal_layer to $max_signal_layer, target $lowest to $highest"
verdict supply_pin_setting [expr {$supply_pin_layer eq $target_supply_layer}] \
  "flow puts supply pins on $supply_pin_layer, target $target_supply_layer"
set stray_layers {}
foreach layer $pin_layers {
  if {$layer ni $target_signal_layers} {
    lappend stray_layers $layer
  }
}
verdict pin_layer_setting [expr {[llength $stray_layers] == 0}] "flow puts signal pins on $pin_layers"
set bad_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {($supply && $layer ne $target_supply_layer) || (!$supply && $layer ni $target_signal_layers)} {
        puts "  [$bterm getName] has a pin on $layer"
        incr bad_pins
      }
    }
  }
}
verdict pin_layers [expr {$bad_pins == 0}] "$bad_pins pin shapes off their layers"
set high_wires 0
set top_level [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
verdict supply_layers [expr {$high_wires == 0}] "$high_wires supply shapes above $highest"

# Hold a bad case to the checks that it names
# A case that trips some other check passes here, so that each case keeps
# testing what it was written for.
if {[info exists expected_failures]} {
  foreach pattern $expected_failures {
    if {[lsearch -glob $failures $pattern] < 0} {
      puts "Floorplan check: $::env(FLOORPLAN_CASE) should fail $pattern, which passed"
      exit 0
    }
  }
}

if {[llength $failures] > 0} {
  puts "Floorplan check: [llength $failures] failed"
  exit 1
}
puts "Floorplan check: all passed"
