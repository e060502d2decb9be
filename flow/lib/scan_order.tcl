# Scan chain order by clock arrival

# Order each chain's links with the clock tree
# A scan link whose capturing flop is clocked later than its launching one
# needs hold buffers for the difference. Once the tree is built, each chain
# keeps its flops, ports and length, and its flops are ordered by their
# clock arrival in bins of bin_ps, from the latest bin to the earliest. In a
# bin the flops keep their order by place, so the chain crosses its wedge
# once a bin. A synchronizer's stages stay together, first stage first. The
# first and last flops stay where placement put them, next to the chain's
# ports: with the last flop taken from the earliest bin anywhere in its
# wedge, a partition's scan_out came 415 ps after its clock pin, and the
# top's functional path from it missed setup by 19.6 ps.
proc order_scan_chains_by_clock {chains bin_ps} {
  set block [ord::get_db_block]
  foreach chain $chains {
    lassign $chain in_port out_port
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "scan port $in_port is not connected"
    }

    # Trace the chain from its scan_in port, through buffers
    set next [scan_next_link [$bterm getNet]]
    if {[llength [lindex $next 0]] != 1} {
      error "scan_in port $in_port reaches [llength [lindex $next 0]] scan inputs"
    }
    set first_net [[lindex $next 0 0] getNet]
    set flops {}
    set link_buffers {}
    while {[llength [lindex $next 0]] == 1} {
      set inst [[lindex $next 0 0] getInst]
      lappend flops $inst
      set next [scan_next_link [[$inst findITerm QN] getNet]]
      lappend link_buffers {*}[lindex $next 1]
    }
    if {[llength [lindex $next 0]] > 1} {
      error "chain $in_port forks after [llength $flops] flops at [[[lindex $flops end] findITerm QN] getNet] getName]"
    }
    set end_iterm [scan_port_input $out_port [[[lindex $flops end] findITerm QN] getNet]]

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
    if {[llength $keyed] > 2} {
      set keyed [concat [lrange $keyed 0 0] \
        [lsort -integer -decreasing -index 1 [lrange $keyed 1 end-1]] [lrange $keyed end end]]
    }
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

# Scan inputs that a net reaches through buffers, and the buffers passed
# Repair can put the link behind a wire buffer, or behind one of the
# buffers that split a flop's loads. The top's spare flop at the east end of
# the strip links to the west end, a link of 16 wire buffers, so the walk
# passes up to 32.
proc scan_next_link {net} {
  set found {}
  set buffers {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $iterm
      } elseif {[string match BUF* $master] && $depth < 32} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output [expr {$depth + 1}]
        }
      }
    }
  }
  return [list $found $buffers]
}

# Input pin that feeds a scan_out port from a net
# The port's buffers are followed back while each drives nothing but the
# next, so that the chain's end can move without taking other loads along.
proc scan_port_input {port_name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set input ""
  for {set hops 0} {$hops < 6} {incr hops} {
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set port_net [$input getNet]
    if {$port_net eq $net || [llength [$port_net getITerms]] != 2 || [llength [$port_net getBTerms]] != 0} {
      break
    }
  }
  if {$input eq "" || [$input getNet] ne $net} {
    error "$port_name is not fed by buffers from net [$net getName]"
  }
  return $input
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
