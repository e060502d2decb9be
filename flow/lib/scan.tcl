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
