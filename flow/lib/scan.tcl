# Scan flop swap

# Swap every DFFHQN for the SDFH of like drive and flavour
# The enable goes to the scan_en port, which every mode but shift holds at 0.
# Until the chains are stitched each SI takes its own flop's QN, so that no
# input floats and no tie net spans the block.
proc swap_scan_flops {enable_port exceptions} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable_port]
  if {$enable_net eq "NULL"} {
    error "scan enable port $enable_port has no net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive suffix]} {
      continue
    }
    set inst_name [$inst getName]
    set excepted 0
    foreach pattern $exceptions {
      if {[string match $pattern $inst_name]} {
        set excepted 1
      }
    }
    if {$excepted} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${suffix}]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      error "$inst_name drives nothing"
    }

    # Replace the instance under the same name
    # swapMaster refuses masters with more pins, so the flop is rebuilt.
    set data_net [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    [$scan_inst findITerm D] connect $data_net
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $output_net
    incr swapped
  }
  puts "Scan swap: $swapped flops swapped, $kept kept by exception"
  return $swapped
}

# Area that the swap will add, in square microns
proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive suffix]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${suffix}]
      set growth [expr {$growth + ([$scan_master getWidth] - [$master getWidth]) * double([$master getHeight])}]
    }
  }
  return [expr {$growth / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# Split located loads {pin x y name} into halves across the longer side of their
# bounding box until no group has more than fanout loads
proc split_by_place {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_by_place [lrange $sorted $half end] $fanout]]
}

# Buffer the scan enable as a tree
# Repair would string a chain of buffers on a net of several thousand loads.
# The loads are split by place into groups of at most leaf_fanout, a buffer
# at the centre of each group drives it, and the buffers are grouped again,
# at most fanout to a group, until the port drives at most fanout of them.
proc buffer_scan_enable {port_name buffer_cell leaf_fanout fanout} {
  set net [get_nets $port_name]
  set level 0
  while {1} {
    set limit [expr {$level == 0 ? $leaf_fanout : $fanout}]
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $pin [microns $x] [microns $y] [get_full_name $pin]]
    }
    if {[llength $loads] <= $limit} {
      break
    }
    set groups [split_by_place [lsort -index 3 -dictionary $loads] $limit]
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set name ${port_name}_tree${level}_${index}_
      insert_buffer -buffer_cell $buffer_cell -net $net \
        -load_pins [lmap load $group {lindex $load 0}] \
        -location [list $x $y] -buffer_name $name -net_name $name
      incr index
    }
    puts "Scan enable tree: level $level has [llength $groups] buffers for [llength $loads] loads"
    incr level
  }
  puts "Scan enable tree: $port_name drives [llength $loads] loads"
}

# Worst slew at the scan enable pins of flops and clock gates, and at the
# inputs of its tree
proc report_scan_enable_slew {port_name} {
  set worst 0
  set worst_pin none
  set pins [concat [get_pins -quiet */SE] [get_pins -quiet ${port_name}_tree*/A]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Scan enable: worst slew %.1f ps at %s, over %d pins" $worst $worst_pin [llength $pins]]
}

# Clock port behind a flop's clock pin
# The trace passes buffers, inverters and clock gates. A clock that reaches
# the flop inverted is named with a leading !, and one that comes from no
# input port gives an empty name.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set hops 0} {$net ne "NULL" && $hops < 100} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "!" : ""}][$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
      set net [[lindex $inputs 0] getNet]
      if {[string match INV* $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return ""
    }
  }
  return ""
}

# Centre of an instance or a port pin, in microns
proc scan_place {object} {
  if {[string match *dbBTerm* $object]} {
    set pins [$object getBPins]
    if {[llength $pins] == 0} {
      error "port [$object getName] is not placed"
    }
    set box [[lindex $pins 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Angle of each located item {inst x y} about a point
# Angles count from the items' mean direction, so that a group that lies on
# one side of the point never straddles the jump at pi.
proc scan_angles {items x0 y0} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    lassign $item inst x y
    set sum_x [expr {$sum_x + $x - $x0}]
    set sum_y [expr {$sum_y + $y - $y0}]
  }
  set mean [expr {atan2($sum_y, $sum_x)}]
  set pi [expr {acos(-1)}]
  set angled {}
  foreach item $items {
    lassign $item inst x y
    set angle [expr {atan2($y - $y0, $x - $x0) - $mean}]
    set angle [expr {$angle > $pi ? $angle - 2 * $pi : ($angle <= -$pi ? $angle + 2 * $pi : $angle)}]
    lappend angled [list {*}$item $angle [expr {hypot($x - $x0, $y - $y0)}]]
  }
  return $angled
}

# Order flops {inst x y} as a loop about a point
# One half of the wedge is walked outwards and the other half back, each in
# bands of radius that are crossed in alternate directions. The band is the
# mean spacing of the flops over their bounding box, since wider bands gave
# longer chains on the placed partition and top.
proc scan_loop_order {flops x0 y0} {
  set count [llength $flops]
  if {$count < 3} {
    return $flops
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
  set band [expr {sqrt($area / $count)}]
  set sorted [lsort -real -index 3 [scan_angles $flops $x0 $y0]]
  set half [expr {$count / 2}]
  set outward {}
  foreach flop [lrange $sorted 0 [expr {$half - 1}]] {
    set ring [expr {int([lindex $flop 4] / $band)}]
    set angle [lindex $flop 3]
    lappend outward [list {*}[lrange $flop 0 2] [expr {10.0 * $ring + ($ring % 2 ? -$angle : $angle)}]]
  }
  set inward {}
  foreach flop [lrange $sorted $half end] {
    set ring [expr {int([lindex $flop 4] / $band)}]
    set angle [lindex $flop 3]
    lappend inward [list {*}[lrange $flop 0 2] [expr {-10.0 * $ring + ($ring % 2 ? $angle : -$angle)}]]
  }
  return [lmap flop [concat [lsort -real -index 3 $outward] [lsort -real -index 3 $inward]] {lrange $flop 0 2}]
}

# Drive an output port from a net
# The RTL ties the port low, through a buffer or straight from a tie cell.
# A buffer is kept as the port's buffer and its tie removed once it has no
# other load, and a bare tie is replaced by a new buffer.
proc scan_drive_port {port_name net buffer_cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port_name]
    $bterm connect $port_net
  }
  set buffered 0
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $cell
      continue
    }
    set input [$cell findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set tie NULL
    if {$tie_net ne "NULL"} {
      foreach tie_iterm [$tie_net getITerms] {
        if {[$tie_iterm isOutputSignal] && [string match TIE* [[[$tie_iterm getInst] getMaster] getName]]} {
          set tie [$tie_iterm getInst]
        }
      }
    }
    if {![string match BUF* $master] || $tie eq "NULL"} {
      error "$port_name is driven by $master [$cell getName], not by a tie"
    }
    $input disconnect
    $input connect $net
    set buffered 1
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  if {!$buffered} {
    set name [string map {[ _ ] _} $port_name]buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [scan_place $bterm] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
  }
}

# Stitch the scan chains by place
# Each chain is {scan_in port, scan_out port, clock port}, and takes the
# scan flops of its clock. Flops of a clock that several chains share are
# dealt out in wedges of equal count about the chains' ports, in the order
# that the chains are listed, and each chain runs out and back through its
# wedge, so that both ends lie near its ports. A chain keeps to one clock
# and one edge, so it needs no lockup latch. Each synchronizer's first stage
# is put right before its second stage, so that no chain ends on a first
# stage and a first stage drives only its own synchronizer.
proc stitch_scan_chains {chains buffer_cell} {
  set block [ord::get_db_block]

  # Find every scan flop's clock and place
  set flops [dict create]
  set stray {}
  set scan_insts {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port $inst]
    if {$clock eq ""} {
      lappend stray [$inst getName]
      continue
    }
    dict set flops $inst [list $clock {*}[scan_place $inst]]
    lappend scan_insts $inst
  }
  if {[llength $stray] > 0} {
    error "[llength $stray] scan flops have no clock port, such as [lindex $stray 0]"
  }

  # Pair each synchronizer's first stage with its second
  # The scan flop has only QN, so the stages are joined directly or through
  # the inverter that restores the bit. Without following the inverter, the
  # top's chain 16 ended on a first stage.
  set first_stage_of [dict create]
  set first_stages {}
  foreach inst $scan_insts {
    if {![string match *u_*sync* [$inst getName]]} {
      continue
    }
    set loads [[[$inst findITerm QN] getNet] getITerms]
    foreach iterm $loads {
      set gate [$iterm getInst]
      if {[string match INV* [[$gate getMaster] getName]] && [[$gate findITerm Y] getNet] ne "NULL"} {
        lappend loads {*}[[[$gate findITerm Y] getNet] getITerms]
      }
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flops $load] &&
          [string match *u_*sync* [$load getName]] &&
          [lindex [dict get $flops $load] 0] eq [lindex [dict get $flops $inst] 0]} {
        dict lappend first_stage_of $load $inst
        lappend first_stages $inst
      }
    }
  }

  # Check that every clock has a chain
  set clocks [lsort -unique [lmap chain $chains {lindex $chain 2}]]
  set by_clock [dict create]
  foreach inst $scan_insts {
    lassign [dict get $flops $inst] clock x y
    if {$clock ni $clocks} {
      error "scan flops on $clock, such as [$inst getName], belong to no chain, and a chain that took them as well would need a lockup latch"
    }
    if {$inst ni $first_stages} {
      dict lappend by_clock $clock [list $inst $x $y]
    }
  }

  foreach clock $clocks {
    set members [lsearch -all -inline -exact -index 2 $chains $clock]
    if {![dict exists $by_clock $clock]} {
      error "no scan flop is clocked by $clock"
    }

    # Deal the clock's flops out in wedges about the chains' ports
    set ports {}
    foreach chain $members {
      foreach port [lrange $chain 0 1] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
          error "scan port $port does not exist"
        }
        lappend ports [scan_place $bterm]
      }
    }
    set x0 [expr {[tcl::mathop::+ {*}[lmap port $ports {lindex $port 0}]] / [llength $ports]}]
    set y0 [expr {[tcl::mathop::+ {*}[lmap port $ports {lindex $port 1}]] / [llength $ports]}]
    set sorted [lsort -real -index 3 [scan_angles [dict get $by_clock $clock] $x0 $y0]]
    set total [llength $sorted]
    set parts [llength $members]

    for {set i 0} {$i < $parts} {incr i} {
      lassign [lindex $members $i] in_port out_port
      set first [expr {$i * $total / $parts}]
      set last [expr {($i + 1) * $total / $parts - 1}]
      set wedge [lmap flop [lrange $sorted $first $last] {lrange $flop 0 2}]

      # Walk the wedge as a loop and open it at the ports
      lassign [scan_place [$block findBTerm $in_port]] in_x in_y
      lassign [scan_place [$block findBTerm $out_port]] out_x out_y
      set loop [scan_loop_order $wedge [expr {($in_x + $out_x) / 2}] [expr {($in_y + $out_y) / 2}]]
      set best 0
      set best_length inf
      for {set k 0} {$k < [llength $loop]} {incr k} {
        lassign [lindex $loop $k] inst x y
        lassign [lindex $loop [expr {($k + [llength $loop] - 1) % [llength $loop]}]] inst end_x end_y
        set length [expr {abs($x - $in_x) + abs($y - $in_y) + abs($end_x - $out_x) + abs($end_y - $out_y)}]
        if {$length < $best_length} {
          set best $k
          set best_length $length
        }
      }
      set order [concat [lrange $loop $best end] [lrange $loop 0 [expr {$best - 1}]]]

      # Put first stages before their second stages
      set chain {}
      foreach flop $order {
        set inst [lindex $flop 0]
        if {[dict exists $first_stage_of $inst]} {
          lappend chain {*}[dict get $first_stage_of $inst]
        }
        lappend chain $inst
      }
      if {[lindex $chain end] in $first_stages} {
        error "chain $out_port would end on the synchronizer stage [[lindex $chain end] getName]"
      }

      # Connect the chain
      set in_bterm [$block findBTerm $in_port]
      set net [$in_bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_bterm connect $net
      }
      set wire 0.0
      set previous [list $in_x $in_y]
      foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
        set here [lrange [dict get $flops $inst] 1 2]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
      }
      set wire [expr {$wire + abs($out_x - [lindex $previous 0]) + abs($out_y - [lindex $previous 1])}]
      scan_drive_port $out_port $net $buffer_cell
      puts [format "Scan chain %s to %s: %d flops on %s, %.0f um between pins" \
        $in_port $out_port [llength $chain] $clock $wire]
    }
  }
}
