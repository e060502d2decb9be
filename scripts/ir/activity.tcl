# Workload activity on a final netlist

# Read the bits under one scope of the workload's SAIF
# Each bit is keyed as the netlist names a flattened register: the path
# below the scope joined by dots, with the bit in brackets. The result holds
# the duration and, for each key, the transitions and the time at 1.
proc read_workload_saif {file scope} {
  if {![file exists $file]} {
    activity_fail "$file does not exist"
  }
  if {[file size $file] == 0} {
    activity_fail "$file is empty"
  }
  set keep [split $scope /]
  set path {}
  set blocks {}
  set duration 0
  set bits [dict create]
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend path $name
      lappend blocks instance
    } elseif {$line eq "(NET"} {
      lappend blocks net
    } elseif {$line eq ")"} {
      if {[lindex $blocks end] eq "instance"} {
        set path [lrange $path 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> value]} {
      set duration $value
    } elseif {[lindex $blocks end] eq "net" && [lrange $path 0 [llength $keep]-1] eq $keep} {
      if {![regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
        close $fh
        activity_fail "cannot read the line \"$line\" of $file"
      }
      set key [join [concat [lrange $path [llength $keep] end] [list [string map {\\ {}} $name]]] .]
      dict set bits $key [list $toggles $high]
    }
  }
  close $fh
  if {$duration <= 0 || [dict size $bits] == 0} {
    activity_fail "$file holds no duration or no bit under $scope"
  }
  return [dict create duration $duration bits $bits]
}

proc activity_fail {message} {
  puts "FAIL ACTIVITY: $message"
  exit 1
}

# Find registers that the SAIF and the netlist number differently
# Verilator numbers a vector's bits from 0 whatever its declared range, so a
# name declared with a range such as [7:2] is taken as a whole register. The
# netlist writes some unpacked arrays in chunks whose order is not known,
# such as entry_bytes[1][k] for several entries, and those are taken as a
# whole too.
proc whole_registers {saif_bits names rtl_files} {
  set whole [dict create]
  foreach file $rtl_files {
    set fh [open $file]
    set text [regsub -all -line {//.*$} [read $fh] {}]
    close $fh
    foreach {- lsb name} [regexp -all -inline {\[[^\]:\[]+:\s*(\w+)\s*\]\s*(\w+)} $text] {
      if {$lsb ne "0"} {
        dict set whole $name "declared with an offset"
      }
    }
  }
  set widths [dict create]
  dict for {key value} $saif_bits {
    if {[regexp {^(.*)\[(\d+)\]$} $key -> base bit]} {
      if {![dict exists $widths $base] || [dict get $widths $base] <= $bit} {
        dict set widths $base [expr {$bit + 1}]
      }
    }
  }
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $name -> base index bit]} {
      if {[dict exists $widths "$base\[$index\]"] && $bit >= [dict get $widths "$base\[$index\]"]} {
        dict set whole $base "written in chunks"
      }
    }
  }
  return $whole
}

proc register_of {name} {
  return [regsub {(\[\d+\])+$} $name {}]
}

# Annotate the ports and every flop output whose register the SAIF holds
# A flop's output toggles with its register and has its duty, or one minus
# it on QN. A register taken as a whole gives each of its flops the mean of
# its bits, which keeps its total. Cells that the RTL places itself are
# found by their instance and output pin. Every other pin takes what the
# timer propagates from the annotated flops and ports, and the timer's
# summary counts the annotated pins ("input" for those set here). The run
# fails when fewer than floor_pct of the flops are annotated.
proc annotate_workload {file scope rtl_files floor_pct} {
  set saif [read_workload_saif $file $scope]
  set duration [dict get $saif duration]
  set bits [dict get $saif bits]
  set cycles [expr {$duration / [get_property [get_clocks clk] period]}]

  # Sum the bits of each register
  set totals [dict create]
  dict for {key value} $bits {
    lassign $value toggles high
    set register [register_of $key]
    if {[dict exists $totals $register]} {
      lassign [dict get $totals $register] count toggle_sum high_sum
      dict set totals $register [list [incr count] [expr {$toggle_sum + $toggles}] [expr {$high_sum + $high}]]
    } else {
      dict set totals $register [list 1 $toggles $high]
    }
  }

  # Annotate the input ports other than clocks
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports 0
  set port_names [lmap port [all_inputs] {get_full_name $port}]
  set whole [whole_registers $bits [concat $port_names [lmap cell [all_registers -cells -edge_triggered] \
    {regsub {\$.*$} [get_full_name $cell] {}}]] $rtl_files]
  foreach port [all_inputs] name $port_names {
    if {$name in $clock_ports} {
      continue
    }
    set figures [workload_figures $bits $totals $whole $duration $name]
    if {$figures ne ""} {
      lassign $figures toggles duty
      set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] -duty $duty -clock clk
      incr ports
    }
  }

  # Annotate the flops and the macros' outputs
  # Macros are left out of the share, since only their outputs are named.
  set by_bit 0
  set by_register 0
  set whole_used [dict create]
  set flops 0
  foreach cell [all_registers -cells -edge_triggered] {
    set name [regsub {\$.*$} [get_full_name $cell] {}]
    set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    set kind ""
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set port [get_property $pin lib_pin_name]
      set figures [workload_figures $bits $totals $whole $duration $name.$port]
      set invert 0
      if {$figures eq "" && !$macro} {
        set figures [workload_figures $bits $totals $whole $duration $name]
        set invert [expr {$port eq "QN"}]
      }
      if {$figures eq ""} {
        continue
      }
      lassign $figures toggles duty kind
      if {$invert} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins $pin -activity [expr {$toggles / $cycles}] -duty $duty -clock clk
    }
    if {$macro} {
      continue
    }
    incr flops
    if {$kind eq "bit"} {
      incr by_bit
    } elseif {$kind eq "register"} {
      incr by_register
      dict incr whole_used [register_of $name]
    }
  }

  # Judge the share of flops annotated
  set share [expr {$flops == 0 ? 0.0 : 100.0 * ($by_bit + $by_register) / $flops}]
  puts [format "IR check: %s over %.0f cycles: %d of %d flops annotated (%.1f%%), %s, and %d input ports" \
    $scope $cycles [expr {$by_bit + $by_register}] $flops $share \
    "$by_bit by their bit and $by_register by their register's mean" $ports]
  dict for {register used} $whole_used {
    set reason "its bits are not in the SAIF"
    foreach key [list $register [lindex [split $register .] end]] {
      if {[dict exists $whole $key]} {
        set reason [dict get $whole $key]
      }
    }
    puts "IR check:   $register, $used flops at its mean, $reason"
  }
  report_activity_annotation
  if {$share < $floor_pct} {
    activity_fail [format "%.1f%% of the flops under %s found their register in %s, below the floor of %.0f%%" \
      $share $scope $file $floor_pct]
  }
}

# Give a name's transitions and duty, and whether its bit or its register
# gave them, or nothing when the SAIF holds neither
proc workload_figures {bits totals whole duration name} {
  set register [register_of $name]
  set leaf [lindex [split $register .] end]
  if {![dict exists $whole $register] && ![dict exists $whole $leaf] && [dict exists $bits $name]} {
    lassign [dict get $bits $name] toggles high
    return [list $toggles [expr {double($high) / $duration}] bit]
  }
  if {[dict exists $totals $register]} {
    lassign [dict get $totals $register] count toggle_sum high_sum
    return [list [expr {double($toggle_sum) / $count}] [expr {double($high_sum) / $count / $duration}] register]
  }
  return ""
}

# Sum the timer's power of every cell other than a macro, in mW
proc cell_power_mw {} {
  set total 0.0
  foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    }
  }
  return [expr {1e3 * $total}]
}

# Load the solver at scale times the timer's power of each cell and the
# planned power of each macro, given in mW by instance name
# The solver adds a power set on an instance to the timer's power of that
# instance, so each instance is set to its load less the timer's power.
proc draw_load {scale macro_mw} {
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set timer_w [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {[[$db_inst getMaster] isBlock]} {
      if {![dict exists $macro_mw $name]} {
        error "IR check: no planned power for the macro $name"
      }
      set load_w [expr {$scale * [dict get $macro_mw $name] / 1e3}]
    } else {
      set load_w [expr {$scale * $timer_w}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$load_w - $timer_w}]
  }
}
