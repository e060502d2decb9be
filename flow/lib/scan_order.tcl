# Scan chain order by clock arrival

# Order each chain's links with the clock tree
# A scan link whose capturing flop is clocked later than its launching one
# needs hold buffers for the difference. Once the tree is built, each chain
# keeps its flops, ports and length, and its flops are ordered by their
# clock arrival in bins of bin_ps, from the latest bin to the earliest. In a
# bin the flops keep their order by place, so the chain crosses its wedge
# once a bin. A synchronizer's stages stay together, first stage first.
proc order_scan_chains_by_clock {chains bin_ps} {
  set block [ord::get_db_block]
  foreach chain $chains {
    lassign $chain in_port out_port
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan port $in_port is not connected"
    }

    # Trace the chain from its scan_in port, through buffers
    set net [$bterm getNet]
    set flops {}
    set link_buffers {}
    set first_net ""
    set end_iterm ""
    for {set hops 0} {$hops < 100000} {incr hops} {
      set scan_input ""
      set buffers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [$master getName]]} {
          set scan_input $iterm
        } elseif {[string match BUF* [$master getName]]} {
          lappend buffers $iterm
        }
      }
      if {$scan_input ne ""} {
        if {$first_net eq ""} {
          set first_net $net
        }
        set inst [$scan_input getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      if {[llength $flops] > 0} {
        foreach iterm $buffers {
          if {[scan_leads_to $iterm $out_port]} {
            set end_iterm $iterm
          }
        }
        if {$end_iterm ne ""} {
          break
        }
      }
      if {[llength $buffers] != 1} {
        error "chain $in_port breaks after [llength $flops] flops at net [$net getName]"
      }
      set buffer [[lindex $buffers 0] getInst]
      if {[llength $flops] > 0} {
        lappend link_buffers $buffer
      }
      set net [[$buffer findITerm Y] getNet]
    }
    if {$end_iterm eq ""} {
      error "chain $in_port does not reach $out_port"
    }

    # Group each synchronizer's stages
    set units {}
    set unit {}
    set previous ""
    foreach inst $flops {
      if {$previous ne "" && [string match *u_*sync* [$inst getName]] &&
          [string match *u_*sync* [$previous getName]] && [scan_drives_data $previous $inst]} {
        lappend unit $inst
      } else {
        if {[llength $unit] > 0} {
          lappend units $unit
        }
        set unit [list $inst]
      }
      set previous $inst
    }
    lappend units $unit

    # Bin the units by the clock arrival of their first flop
    set keyed {}
    foreach unit $units {
      set pin [get_pins -quiet "[[lindex $unit 0] getName]/CLK"]
      if {$pin eq ""} {
        error "no clock pin found for [[lindex $unit 0] getName]"
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend keyed [list $unit [expr {int(floor($arrival / $bin_ps))}] $arrival]
    }
    set before [scan_link_figures $keyed $bin_ps]
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    set after [scan_link_figures $keyed $bin_ps]

    # Connect the chain in the new order
    set net $first_net
    foreach item $keyed {
      foreach inst [lindex $item 0] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
      }
    }
    $end_iterm disconnect
    $end_iterm connect $net

    # Remove buffers that drove the old links and drive nothing now
    foreach buffer $link_buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
    }
    puts [format "Scan chain %s: %d flops ordered by clock arrival in %d bins of %.0f ps, links clocked later at capture by over %.0f ps %d before and %d after, %.0f um and %.0f um between flops" \
      $in_port [llength $flops] [llength [lsort -unique [lmap item $keyed {lindex $item 1}]]] $bin_ps \
      $bin_ps [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
  }
}

# Whether a pin's buffer chain reaches the given port
proc scan_leads_to {iterm port_name} {
  for {set hops 0} {$hops < 4} {incr hops} {
    set net [[[$iterm getInst] findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    set next ""
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set next $load
      }
    }
    if {$next eq ""} {
      return 0
    }
    set iterm $next
  }
  return 0
}

# Whether a flop drives another's D, directly or through an inverter
proc scan_drives_data {from to} {
  set loads [[[$from findITerm QN] getNet] getITerms]
  foreach iterm $loads {
    set gate [$iterm getInst]
    if {[string match INV* [[$gate getMaster] getName]] && [[$gate findITerm Y] getNet] ne "NULL"} {
      lappend loads {*}[[[$gate findITerm Y] getNet] getITerms]
    }
  }
  foreach iterm $loads {
    if {[$iterm getInst] eq $to && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

# Links clocked later at capture than at launch by over a bin, and the
# length between flops in microns, of units {flops bin arrival}
proc scan_link_figures {keyed bin_ps} {
  set late 0
  set length 0.0
  set previous ""
  foreach item $keyed {
    lassign $item unit bin arrival
    lassign [scan_place [lindex $unit 0]] x y
    if {$previous ne ""} {
      lassign $previous previous_arrival previous_x previous_y
      if {$arrival - $previous_arrival > $bin_ps} {
        incr late
      }
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    lassign [scan_place [lindex $unit end]] x y
    set previous [list $arrival $x $y]
  }
  return [list $late $length]
}
