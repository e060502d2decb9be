# Floorplan and scan check

# Targets of the specification
set target_utilization 0.54
set utilization_tolerance 0.02
set target_signal_layers {M2 M3 M4 M5 M6}
set target_supply_layer M6
set clock_port clk
set clock_offset_limit 2.0
set target_chains 4
set chain_balance_limit 4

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

# Check scan chains
# Each chain is traced back from its scan_out port to its scan_in port over
# the flops' SI pins, through any buffers and inverters that repair added.
puts "Checking scan chains"
proc scan_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list pin $driver $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none unconnected $inversions]
}

# Clock port of a flop, with a leading ! for the falling edge
proc clock_source {inst} {
  set source [scan_driver [[$inst findITerm CLK] getNet]]
  set inversions [lindex $source 2]
  while {[lindex $source 0] eq "pin"} {
    set gate [[lindex $source 1] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return "[$gate getName] ([[$gate getMaster] getName])"
    }
    set source [scan_driver [[$gate findITerm CLK] getNet]]
    incr inversions [lindex $source 2]
  }
  return [expr {$inversions % 2 ? "!" : ""}][lindex $source 1]
}

proc is_first_stage {inst} {
  if {![string match *u_*sync* [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match *u_*sync* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set on_chain [dict create]
set lengths {}
set index 0
foreach chain $scan_chains {
  lassign $chain in_port out_port clock
  set problem ""
  set flops 0
  set last ""
  set bterm [$block findBTerm $out_port]
  set source [expr {$bterm eq "NULL" ? [list none "no port $out_port"] : [scan_driver [$bterm getNet]]}]
  while {$problem eq ""} {
    lassign $source kind object
    if {$kind eq "port"} {
      if {$object ne $in_port} {
        set problem "starts at $object"
      }
      break
    }
    if {$kind ne "pin" || [[$object getMTerm] getName] ne "QN" ||
        ![string match SDFH* [[[$object getInst] getMaster] getName]]} {
      set problem "meets [expr {$kind eq "pin" ? "[[$object getInst] getName]/[[$object getMTerm] getName]" : $object}] after $flops flops"
      break
    }
    set inst [$object getInst]
    if {[dict exists $on_chain $inst]} {
      set problem "meets [$inst getName] a second time after $flops flops"
      break
    }
    if {$last eq ""} {
      set last $inst
    }
    set flop_clock [clock_source $inst]
    if {$flop_clock ne $clock} {
      set problem "[$inst getName] is clocked by $flop_clock, not $clock"
      break
    }
    dict set on_chain $inst $index
    incr flops
    set source [scan_driver [[$inst findITerm SI] getNet]]
  }
  if {$problem eq "" && $last ne "" && [is_first_stage $last]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  verdict scan_chain_$index [expr {$problem eq "" && $flops > 0}] \
    [expr {$problem eq "" ? "$flops flops on $clock from $in_port to $out_port" : "$out_port $problem"}]
  lappend lengths $flops
  incr index
}
verdict scan_chain_count [expr {[llength $scan_chains] == $target_chains}] \
  "[llength $scan_chains] chains, target $target_chains"
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
  set shared {}
  foreach chain $scan_chains length $lengths {
    if {[lindex $chain 2] eq $clock} {
      lappend shared $length
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$shared] - [tcl::mathfunc::min {*}$shared]}]
  verdict scan_chain_balance_$clock [expr {$spread <= $chain_balance_limit}] \
    "chains on $clock of $shared flops differ by $spread, limit $chain_balance_limit"
}
set off_chain 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    if {$off_chain < 5} {
      puts "  [$inst getName] is on no chain"
    }
    incr off_chain
  }
}
verdict scan_chain_cover [expr {$off_chain == 0}] "$off_chain of $scan_flops scan flops on no chain"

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
