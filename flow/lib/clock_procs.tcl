# Clock tree procedures

# Take the clock pins of the named macros off their nets
# The tree builder gives macros a short tree of their own, which clocks them
# well ahead of the flops. They are hung on the register tree afterwards.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $masters [$master getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  puts "Clock: detached [llength $detached] macro clock pins"
  return $detached
}

# Give each detached macro clock pin a leaf of its own beside the nearest leaf
# A leaf is a clock buffer whose output net matches leaf_nets and drives
# flops. A buffer of the given master, fed from the nearest leaf's input net,
# drives each clock pin alone, so the macro is clocked at the depth of the
# flops around it and its pin capacitance slows no flop's edge. One copy of
# the leaf for both 25 fF pins of a bank macro took 67 ps against the flop
# leaves' 35 to 40, which put 73 ps of skew into the partition.
proc attach_macro_clocks {detached leaf_nets buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "no clock buffer master $buffer_name"
  }
  set rail_spacing [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set placed {}
  foreach entry $detached {
    lassign $entry iterm root_net
    set macro_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best NULL
    set best_distance 1e30
    foreach inst [$block getInsts] {
      if {![string match *clkbuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {![string match $leaf_nets [[$output getNet] getName]]} {
        continue
      }
      set leaf 0
      foreach load [[$output getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
    if {$best eq "NULL"} {
      puts "Clock: no leaf found for $macro_name/$pin_name, kept on [$root_net getName]"
      $iterm connect $root_net
      continue
    }

    # Keep the buffer off the rails of a buffer already placed beside it
    # Rows beside a macro end at its halo and are fed from one side only. The
    # read and write clock buffers of one bank macro in neighbouring rows
    # shared a VSS rail there and dropped it by 3.6 mV, against 2.8 allowed,
    # so a second buffer stands four rows away.
    foreach spot $placed {
      lassign $spot placed_x placed_y
      if {abs($placed_x - $x) < $rail_spacing && abs($placed_y - $y) < $rail_spacing} {
        set y [expr {$placed_y - $rail_spacing}]
      }
    }
    lappend placed [list $x $y]

    # Put the pin's buffer next to it, on the leaf's input net
    set name [string map {. _ / _ [ _ ] _ \\ {}} $macro_name]_${pin_name}_clkbuf
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$buffer_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    puts [format "Clock: %s/%s on its own leaf %s fed beside %s, %.1f um away" $macro_name $pin_name \
      $name [$best getName] [microns $best_distance]]
  }
}

# Move every sink on a branch net of a tree to a leaf
# The tree builder can leave a flop on a net that also drives the next level
# of buffers, one level above every other flop, so that its clock comes early
# by a buffer's delay. Such a sink goes to the nearest leaf of the buffers
# that its net drives.
proc move_branch_sinks {net_pattern} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $net_pattern [$net getName]]} {
      continue
    }
    set sinks {}
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [clock_net_is_leaf $output]} {
          lappend leaves [list $inst $output]
        }
      }
    }
    if {[llength $sinks] == 0 || [llength $leaves] == 0} {
      continue
    }
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 1e30
      foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [lindex $leaf 1]
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "Clock: %s/%s moved from branch net %s to leaf %s, %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] \
        [microns $best_distance]]
    }
  }
  puts "Clock: $moved sinks moved from branch nets to leaves"
}

# Whether a clock net drives flops or macros and no tree cell
proc clock_net_is_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      incr sinks
    } else {
      return 0
    }
  }
  return [expr {$sinks > 0}]
}

# Report insertion and skew of every clock
proc report_clock_tree_figures {name} {
  set rpt $::report_dir/$name.clock.rpt
  report_clock_skew -digits 1 > $rpt
  report_clock_latency -digits 1 >> $rpt
  report_clock_skew -digits 1
  puts "Wrote $rpt"
}

# Flop clock pins reached from a net through buffers
proc clock_sinks {net_name} {
  set sinks {}
  set nets [list [get_nets $net_name]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
