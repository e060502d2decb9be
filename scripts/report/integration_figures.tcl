# Integration guide figures of the top

foreach name {FIGURES_STEP FIGURES_OUT TOP_DB TOP_SPEF PART_VIEWS} {
  if {![info exists ::env($name)]} {
    puts "FAIL integration_figures: $name is not set"
    exit 1
  }
}
set step $::env(FIGURES_STEP)
set out_dir $::env(FIGURES_OUT)
set top_db $::env(TOP_DB)
set top_spef $::env(TOP_SPEF)
set part_views $::env(PART_VIEWS)
set corners {SS TT FF}
set clocks {clk reg_clk tap_tck}
set sdc_file constraints/sutlej_crg/func.sdc
source flow/lib/platform.tcl
source flow/sutlej_crg/setup.tcl
set helper_file /opt/signoff/sdc.tcl
file mkdir $out_dir
file delete -force $out_dir/$step.result $out_dir/$step.txt

# Ports whose registers are held to their clock's mean arrival
# These are the clocked ports of each clock, as sign-off counts them, so clk
# takes pwr_sw_req and the ends of chain 16 besides the two interfaces.
set port_patterns {
  clk {iqm_* fab_* pwr_sw_req scan_in[16] scan_out[16]}
  reg_clk {reg_req reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*}
  tap_tck {tap_tms tap_tdi tap_tdo}
}

set start [clock seconds]
proc progress {text} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::start}] $text]
  flush stdout
}

proc stop {text} {
  puts "FAIL integration_figures $::step: $text"
  exit 1
}

# Check that every input is there
proc need {paths} {
  set missing {}
  foreach path $paths {
    if {![file readable $path]} {
      lappend missing $path
    }
  }
  if {[llength $missing]} {
    stop "missing [join $missing {, }]"
  }
}

proc stamp {path} {
  return [list input $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]]
}

# Write a step's data and its readable text, the data last, so that a
# stopped session leaves no result behind
proc write_step {records lines} {
  set out [open $::out_dir/$::step.txt w]
  puts $out [join $lines "\n"]
  close $out
  set out [open $::out_dir/$::step.result.part w]
  foreach record $records {
    puts $out $record
  }
  puts $out [list verdict PASS]
  close $out
  file rename -force $::out_dir/$::step.result.part $::out_dir/$::step.result
  puts [join $lines "\n"]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Group port names by their first word
# A group of one port is named by the port itself.
proc port_groups {names} {
  set groups {}
  foreach name $names {
    regsub {\[\d+\]$} $name {} base
    set prefix [expr {[regexp {^[^_]+_} $base prefix] ? $prefix : $base}]
    dict lappend groups $prefix $name
  }
  set labels {}
  dict for {prefix members} $groups {
    set bases [lsort -unique [lmap name $members {regsub {\[\d+\]$} $name {}}]]
    lappend labels [list [expr {[llength $bases] == 1 ? [lindex $bases 0] : $prefix}] [llength $members]]
  }
  return $labels
}

proc geometry {} {
  need [list $::top_db]
  progress "Reading $::top_db"
  read_db $::top_db
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {$width <= 0 || $height <= 0} {
    stop "the die of [$block getName] has no area"
  }
  set records [list [stamp $::top_db] [list die $width $height]]
  set names {}
  set layers {}

  # Sort each signal pin onto the edge that its shape touches
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {![llength $boxes]} {
      lappend problems "$name has no pin shape"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      lappend problems "$name lies on no edge"
      continue
    }
    dict lappend names $edge $name
    dict lappend layers $edge $layer
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
    set pin_of($name) [list $edge $x $y $layer]
  }
  if {[llength $problems]} {
    stop "[llength $problems] signal pins misplaced: [join [lrange $problems 0 4] {; }]"
  }

  # Tabulate the edges and the clock pins
  set lines [list "Outline of [$block getName]: $width x $height um" "" \
    [format "%-6s %5s  %-8s %s" edge pins layers ports]]
  foreach edge {west east south north} {
    if {![dict exists $names $edge]} {
      lappend records [list edge $edge 0 {} {}]
      lappend lines [format "%-6s %5d  %-8s %s" $edge 0 - -]
      continue
    }
    set members [dict get $names $edge]
    set edge_layers [lsort -dictionary -unique [dict get $layers $edge]]
    set groups [port_groups [lsort -dictionary $members]]
    lappend records [list edge $edge [llength $members] $edge_layers $groups]
    lappend lines [format "%-6s %5d  %-8s %s" $edge [llength $members] [join $edge_layers {, }] \
      [join [lmap group $groups {format "%s (%d)" {*}$group}] {, }]]
  }
  lappend lines "" [format "%-8s %-6s %9s %9s  %s" pin edge "x (um)" "y (um)" layer]
  foreach clock $::clocks {
    if {![info exists pin_of($clock)]} {
      stop "no signal pin $clock"
    }
    lassign $pin_of($clock) edge x y layer
    lappend records [list clock_pin $clock $edge $x $y $layer]
    lappend lines [format "%-8s %-6s %9s %9s  %s" $clock $edge $x $y $layer]
  }
  write_step $records $lines
}

# Registers of a clock on paths from and to its ports
# Each one is kept by its cell, so that a register clocked by another clock,
# a partition or a macro on the same paths is left out by the caller.
proc port_cells {patterns} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      stop "no port matches $pattern"
    }
  }
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs enabled]
  }
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

proc corner_figures {corner} {
  set part_lib $::part_views/crg_part_$corner.lib
  need [list $::top_db $::top_spef $part_lib $::sdc_file $::helper_file]

  # Read one corner's Liberty, with the partition by its own view
  progress "Reading $corner Liberty of [join $::vts {, }], [join $::macro_names {, }] and $part_lib"
  suppress_message STA 1212
  foreach lib [concat [cell_libs $corner $::vts] [lmap name $::macro_names {macro_lib $name}] [list $part_lib]] {
    read_liberty $lib
  }

  # Read the top's database and parasitics
  progress "Reading $::top_db and $::top_spef"
  read_db $::top_db
  read_spef $::top_spef

  # Read the functional constraints as the top's own run does
  progress "Reading $::sdc_file"
  set ::clock_tree_built 1
  if {[catch {read_sdc $::sdc_file} message]} {
    stop "$::sdc_file: $message"
  }

  set records [list [stamp $::top_db] [stamp $::top_spef] [stamp $part_lib] [stamp $::sdc_file]]
  set lines [list "Clock arrivals of sutlej_crg at $corner in func (ps)" "" \
    "An arrival is midway between the early and late latency of a register's active edge, over the top's own registers." \
    "" [format "%-8s %9s %9s %9s %9s %9s  %s" clock registers mean reference "port regs" farthest "farthest port register"]]
  foreach clock $::clocks {
    progress "Measuring $clock"

    # Take the mean over the top's own registers
    # measure leaves out every block master, the partitions and the macros.
    if {[catch {::clock_arrival::measure $clock} measured]} {
      stop "$clock: $measured"
    }
    lassign $measured name pins means
    if {![dict size $pins]} {
      stop "$clock reaches none of the top's own registers"
    }
    if {[dict size $means] != 1} {
      stop "$clock has means at [dict size $means] corners, not one"
    }
    set mean [ps [lindex [dict values $means] 0]]
    if {!($mean > 0 && $mean < 1e6)} {
      stop "$clock has no usable mean arrival ($mean ps)"
    }
    set arrival_of {}
    dict for {pin by_corner} $pins {
      dict set arrival_of [get_full_name $pin] [ps [lindex [dict values $by_corner] 0]]
    }

    # Find the reference register that the constraints chose
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      stop "[llength $chosen] reference registers chosen for $clock"
    }
    set reference [string range [lindex $chosen 0] [string length $clock,] end]
    if {![dict exists $arrival_of $reference]} {
      stop "$clock reference $reference is none of the measured registers"
    }
    set reference_offset [expr {abs([dict get $arrival_of $reference] - $mean)}]

    # Find the port registers and the one farthest from the mean
    set on_port [port_cells [dict get $::port_patterns $clock]]
    set farthest ""
    set offset -1
    set count 0
    dict for {pin arrival} $arrival_of {
      if {![dict exists $on_port [file dirname $pin]]} {
        continue
      }
      incr count
      if {abs($arrival - $mean) > $offset} {
        set offset [expr {abs($arrival - $mean)}]
        set farthest $pin
      }
    }
    if {!$count} {
      stop "$clock has no port register on [join [dict get $::port_patterns $clock] {, }]"
    }
    if {!($offset < 1e6)} {
      stop "$clock port registers have no usable offset ($offset ps)"
    }

    # Hold the port registers to 5% of the period, sign-off's rule for ASAP7
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]

    set figures [list registers [dict size $arrival_of] mean [format %.1f $mean] \
      reference_offset [format %.1f $reference_offset] port_registers $count \
      farthest [format %.1f $offset] limit [format %.1f $limit]]
    lappend records [list clock $clock $figures] [list farthest_pin $clock $farthest] [list reference $clock $reference]
    lappend references "  $clock: $reference"
    lappend lines [format "%-8s %9d %9.1f %9.1f %9d %9.1f  %s at %.1f" $clock [dict size $arrival_of] $mean \
      $reference_offset $count $offset $farthest [dict get $arrival_of $farthest]]
  }
  lappend lines "" "The constraints count the port budgets from these reference registers:" {*}$references
  write_step $records $lines
}

# Collect the steps' data into one table
proc table {} {
  set path_of {}
  foreach step [concat geometry $::corners] {
    dict set path_of $step $::out_dir/$step.result
  }
  set figures_file $::out_dir/figures.txt
  file delete -force $figures_file
  dict for {step path} $path_of {
    if {![file readable $path]} {
      stop "no result from the $step step, see its log"
    }
  }
  set inputs {}
  dict for {step path} $path_of {
    set file [open $path]
    set verdict ""
    while {[gets $file line] >= 0} {
      switch [lindex $line 0] {
        input {
          if {[lrange $line 1 2] ni $inputs} {
            lappend inputs [lrange $line 1 2]
          }
        }
        die {
          lassign $line - width height
        }
        edge {
          lappend edges [lrange $line 1 end]
        }
        clock_pin {
          lappend clock_pins [lrange $line 1 end]
        }
        clock {
          dict for {key value} [lindex $line 2] {
            set value_of($step,[lindex $line 1],$key) $value
          }
        }
        verdict {
          set verdict [lindex $line 1]
        }
      }
    }
    close $file
    if {$verdict ne "PASS"} {
      stop "$path ends without a verdict"
    }
  }

  set lines [list "Integration figures of sutlej_crg" "" "Inputs:"]
  foreach input $inputs {
    lappend lines "  [lindex $input 0] ([lindex $input 1])"
  }
  lappend lines "" "Outline: $width x $height um" "" "Signal pins" [format "%-6s %5s  %-8s %s" edge pins layers ports]
  foreach edge $edges {
    lassign $edge name count layers groups
    lappend lines [format "%-6s %5d  %-8s %s" $name $count [expr {$count ? [join $layers {, }] : "-"}] \
      [expr {$count ? [join [lmap group $groups {format "%s (%d)" {*}$group}] {, }] : "-"}]]
  }
  lappend lines "" "Clock pins" [format "%-8s %-6s %9s  %s" pin edge "x (um)" layer]
  foreach pin $clock_pins {
    lassign $pin name edge x y layer
    lappend lines [format "%-8s %-6s %9s  %s" $name $edge $x $layer]
  }

  # One row for each clock figure, one column for each corner
  set rows {
    mean "mean arrival at the top's own registers"
    registers "registers in the mean"
    reference_offset "reference register from the mean"
    port_registers "port registers"
    farthest "port registers, farthest from the mean"
  }
  set header [format "%-48s" figure]
  foreach corner $::corners {
    append header [format " %8s" $corner]
  }
  lappend lines "" "Clock figures in func (ps)" [append header [format " %8s" limit]]
  foreach clock $::clocks {
    dict for {key label} $rows {
      set row [format "%-48s" "$clock $label"]
      foreach corner $::corners {
        if {![info exists value_of($corner,$clock,$key)]} {
          stop "no $key of $clock at $corner"
        }
        append row [format " %8s" $value_of($corner,$clock,$key)]
      }
      set limit [expr {$key eq "farthest" ? $value_of(SS,$clock,limit) : ""}]
      lappend lines [string trimright [append row [format " %8s" $limit]]]
    }
  }
  lappend lines "" \
    "An arrival is midway between the early and late latency of a register's active edge, counted from the clock's pin." \
    "The mean leaves out the partitions and the macros. Port registers of clk are on paths from and to iqm_, fab_," \
    "pwr_sw_req and the ends of scan chain 16, those of reg_clk on the register port and those of tap_tck on tap_tms, tap_tdi and tap_tdo. The limit is 5% of the period." \
    "The corner files beside this one name the farthest port register and the reference register of each clock."

  set out [open $figures_file w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]
  puts "PASS integration_figures: wrote $figures_file"
}

switch $step {
  geometry {
    geometry
  }
  table {
    table
  }
  default {
    if {$step ni $corners} {
      stop "no step $step, which is one of geometry, [join $corners {, }] and table"
    }
    corner_figures $step
  }
}
puts "PASS integration_figures $step"
