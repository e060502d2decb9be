# Clock balance procedures

# Clock pins that a leaf buffer drives
proc leaf_sinks {leaf} {
  set output [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Mean late arrival of a leaf's sinks
proc leaf_arrival {leaf} {
  set total 0.0
  set sinks [leaf_sinks $leaf]
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $sinks] ? $total / [llength $sinks] : -1.0}]
}

# Delay the early leaves of a tree toward its late ones
# Every leaf whose sinks arrive more than spread before the latest leaf gets
# a chain of delay buffers ahead of it, as many as its gap takes at the delay
# that one buffer gave in the first pass. Arrivals are read at SS. Delaying
# an early leaf costs nothing on a late one.
proc balance_clock_leaves {leaves delay_buffer spread passes} {
  set step 18.0
  set means {}
  foreach leaf $leaves {
    set arrival [leaf_arrival $leaf]
    if {$arrival >= 0} {
      lappend means [list $leaf $arrival]
    }
  }
  set sorted [lsort -real -index 1 $means]
  set latest [lindex $sorted end 1]
  set reference [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}] 1]
  set target [expr {$reference - $spread}]
  puts [format "Clock: leaves %.1f to %.1f ps, 98th percentile %.1f ps, aiming at %.1f ps" \
    [lindex $sorted 0 1] $latest $reference $target]
  foreach entry [lrange $sorted end-7 end] {
    lassign $entry leaf arrival
    lassign [[sta::sta_to_db_inst [get_cells $leaf]] getLocation] x y
    set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
    puts [format "Clock: late leaf %s (%s, %d sinks) at %.1f ps, its input at %.1f ps, at (%.1f, %.1f)" \
      $leaf [get_property [get_cells $leaf] ref_name] [llength [leaf_sinks $leaf]] $arrival \
      [get_property $input arrival_max_rise] [microns $x] [microns $y]]
  }

  # Lift the latest leaves one level
  # A leaf more than 10 ps after the 98th percentile is fed from its
  # driver's input instead, which takes one buffer and the lateness of its
  # branch off it. The delay buffers below then bring it back if it is early.
  set block [ord::get_db_block]
  set lifted 0
  foreach entry $sorted {
    lassign $entry leaf arrival
    if {$arrival <= $reference + 10.0} {
      continue
    }
    set input [[$block findInst $leaf] findITerm A]
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    incr lifted
    puts [format "Clock: %s at %.1f ps lifted above %s" $leaf $arrival [$driver getName]]
  }
  if {$lifted > 0} {
    estimate_parasitics -placement
    set means [lmap entry $means {list [lindex $entry 0] [leaf_arrival [lindex $entry 0]]}]
  }

  for {set pass 0} {$pass < $passes} {incr pass} {
    set early {}
    foreach entry $means {
      lassign $entry leaf arrival
      set count [expr {int(($target - $arrival) / $step + 0.5)}]
      if {$count > 0} {
        lappend early [list $leaf $arrival $count]
      }
    }
    puts [format "Clock: pass %d, %d leaves early, %d delay buffers" $pass [llength $early] \
      [tcl::mathop::+ 0 {*}[lmap entry $early {lindex $entry 2}]]]
    if {[llength $early] == 0} {
      break
    }
    foreach entry $early {
      lassign $entry leaf arrival count
      set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
      lassign [[sta::sta_to_db_inst [get_cells $leaf]] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name [string map {. _ / _ [ _ ] _} $leaf]_delay_${pass}_$index
        insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects $input] -load_pins $input \
          -location [list [microns $x] [expr {[microns $y] + 0.27}]] -buffer_name $name -net_name $name
      }
    }
    estimate_parasitics -placement

    # Measure what one buffer gave and read the arrivals again
    set gained 0.0
    set buffers 0
    foreach entry $early {
      lassign $entry leaf arrival count
      set gained [expr {$gained + [leaf_arrival $leaf] - $arrival}]
      incr buffers $count
    }
    set step [expr {max(5.0, $gained / $buffers)}]
    set means [lmap entry $means {list [lindex $entry 0] [leaf_arrival [lindex $entry 0]]}]
    set sorted [lsort -real -index 1 $means]
    puts [format "Clock: one delay buffer gave %.1f ps, leaves now %.1f to %.1f ps" $step \
      [lindex $sorted 0 1] [lindex $sorted end 1]]
  }
}

# Split leaves whose sinks lie far apart
# The tree builder left a few leaves driving sinks over 100 um and more, whose
# edges came 50 to 100 ps late. The sinks of such a leaf are grouped by
# distance, and every group but the one nearest the leaf gets a copy of the
# leaf buffer at its middle, fed from the leaf's input net. Returns the new
# leaves.
proc split_spread_leaves {leaves max_diameter} {
  set block [ord::get_db_block]
  set limit [expr {round($max_diameter * [$block getDbUnitsPerMicron])}]
  set added {}
  foreach leaf $leaves {
    set inst [$block findInst $leaf]
    set output [$inst findITerm Y]
    set net [$output getNet]

    # Take repair buffers off the leaf
    # A wire buffer that repair put on a long leaf net would be grouped at
    # its own place, and a split leaf there then drove its flops from 80 um
    # away with a 65 ps edge. Its loads join the leaf and are grouped where
    # they stand. Repair also chains them (max_length then wire buffers):
    # in release 1.3's first pass, a leaf at x = 190 um reached two input
    # registers at the die's west edge through such a chain, 60 ps after
    # the other leaves. The chain is taken off link by link until the leaf
    # drives no repair buffer.
    set taken 1
    while {$taken} {
      set taken 0
      foreach iterm [$net getITerms] {
        set sink_inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(wire|max_length)[0-9]+$} [$sink_inst getName]]} {
          continue
        }
        set wire_net [[$sink_inst findITerm Y] getNet]
        set loads {}
        foreach load [$wire_net getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend loads $load
          }
        }
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        puts [format "Clock: repair buffer %s taken off %s, its %d loads moved to the leaf" \
          [$sink_inst getName] $leaf [llength $loads]]
        odb::dbInst_destroy $sink_inst
        odb::dbNet_destroy $wire_net
        set taken 1
        break
      }
    }

    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y]
      }
    }

    # Group the sinks, each joining the first group within reach
    set groups {}
    foreach sink $sinks {
      lassign $sink iterm x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] members gx gy
        if {abs($x - $gx) + abs($y - $gy) <= $limit} {
          lappend members $sink
          set count [llength $members]
          set gx [expr {($gx * ($count - 1) + $x) / $count}]
          set gy [expr {($gy * ($count - 1) + $y) / $count}]
          lset groups $index [list $members $gx $gy]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $sink] $x $y]
      }
    }
    if {[llength $groups] < 2} {
      continue
    }

    # Keep the group nearest the leaf on it
    lassign [$inst getLocation] lx ly
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members gx gy
      set distance [expr {abs($gx - $lx) + abs($gy - $ly)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set input_net [[$inst findITerm A] getNet]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} {

        # Bring the leaf to the sinks it keeps
        lassign [lindex $groups $index] members gx gy
        if {abs($gx - $lx) + abs($gy - $ly) > $limit / 2} {
          $inst setLocation [expr {round($gx)}] [expr {round($gy)}]
          puts [format "Clock: %s moved to its %d sinks at (%.1f, %.1f)" $leaf [llength $members] \
            [microns $gx] [microns $gy]]
        }
        continue
      }
      lassign [lindex $groups $index] members gx gy

      # Feed the new leaf from the net that feeds the leaf nearest to it
      # Fed from its own leaf's input, a group at the die's west edge got a
      # 60 um wire from the branch buffer, whose delay hardly shrinks at FF:
      # the two registers there were clocked 34 ps early at SS and 50 ps late
      # at FF, and hold repair's buffers then broke setup.
      set feed $input_net
      set feed_distance 1e30
      foreach other $leaves {
        set other_inst [$block findInst $other]
        if {$other_inst eq "NULL"} {
          continue
        }
        lassign [$other_inst getLocation] ox oy
        set distance [expr {abs($gx - $ox) + abs($gy - $oy)}]
        if {$distance < $feed_distance} {
          set feed_distance $distance
          set feed [[$other_inst findITerm A] getNet]
          set feed_leaf $other
        }
      }
      set name ${leaf}_split_$index
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {round($gx)}] [expr {round($gy)}]
      $buffer setPlacementStatus PLACED
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend added $name
      puts [format "Clock: %s split, %d sinks moved to %s at (%.1f, %.1f), fed beside %s" $leaf [llength $members] \
        $name [microns $gx] [microns $gy] $feed_leaf]
    }
  }
  return $added
}
