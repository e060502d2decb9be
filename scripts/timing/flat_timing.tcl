# Flat timing across the hierarchy

# Partitions whose clock a mode stops at its gate
# Their registers are unclocked by design in that mode, so check_setup's
# findings inside them are listed apart and not counted.
array set stopped_partitions {pair_off {u_part2 u_part3}}

# Paths listed in each report
set report_paths 10

# Registers that the port budgets count from, as the top's own run chose them
set reference_file $::env(PORT_REFERENCE)

source scripts/timing/flat_design.tcl
set stopped [expr {[info exists stopped_partitions($mode)] ? $stopped_partitions($mode) : {}}]

proc pin_name {object} {
  return [get_full_name $object]
}

# Clock arrival at the register that launches or captures a path
proc clock_arrival {pins side} {
  foreach pin [lreverse $pins] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_${side}_rise]
    }
  }
  return NaN
}

# Clock arrival as text, or -- where the path starts or ends at a port
proc arrival_text {pins side} {
  set arrival [clock_arrival $pins $side]
  if {$arrival eq "NaN"} {
    return "--"
  }
  return [format %.1f $arrival]
}

# Copy out the worst of the paths found
# Reading an arrival frees the paths that find_timing_paths returned, so
# their figures are copied first: slack, start, end, and the launch and
# capture clock pins.
proc worst_path {paths} {
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set capture [$path target_clk_path]
  return [list [get_property $path slack] [pin_name [get_property $path startpoint]] \
    [pin_name [get_property $path endpoint]] [[$path path] pins] \
    [expr {$capture eq "NULL" ? {} : [$capture pins]}]]
}

proc under_stopped {name} {
  foreach inst $::stopped {
    if {[string match $inst/* $name]} {
      return 1
    }
  }
  return 0
}

# Check that clk reaches every partition that the mode keeps running
# A register counts as clocked when the rising edge arrives at its clock pin.
progress "Checking the clocks of the partitions"
foreach inst $partitions {
  set clocked($inst) 0
  set total($inst) 0
}
foreach pin [all_registers -clock_pins] {
  set inst [lindex [split [pin_name $pin] /] 0]
  if {[info exists total($inst)]} {
    incr total($inst)
    if {abs([get_property $pin arrival_max_rise]) < 1e20} {
      incr clocked($inst)
    }
  }
}
foreach inst $partitions {
  set expected [expr {$inst in $stopped ? 0 : $total($inst)}]
  verdict partition_clock [expr {$total($inst) > 0 && $clocked($inst) == $expected}] \
    "$inst: $clocked($inst) of $total($inst) register clock pins clocked, $expected expected in $mode"
}

# Check that every loaded net is annotated
# A driver without loads, such as an unread input bit, has no net to extract.
progress "Checking parasitic annotation"
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set unannotated {}
set unloaded {}
set partial {}
set section ""
set headers 0
set lines [split [read [set file [open $out_dir/annotation.rpt]]] "\n"]
close $file
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
    incr headers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
    incr headers
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "unannotated"} {
      set object [get_pins -quiet $name]
      if {$object eq ""} {
        set object [get_ports -quiet $name]
      }
      if {$object ne "" && [llength [get_fanout -from $object -flat -pin_levels 1]] <= 1} {
        lappend unloaded $name
      } else {
        lappend unannotated $name
      }
    } elseif {$section eq "partial"} {
      lappend partial $name
    }
  }
}
verdict annotation_report [expr {$headers == 2}] "$headers of 2 sections read from annotation.rpt"
foreach name [lrange [concat $unannotated $partial] 0 9] {
  puts "  $name"
}
verdict annotation [expr {[llength $unannotated] == 0 && [llength $partial] == 0}] \
  "[llength $unannotated] loaded drivers unannotated, [llength $partial] partially annotated, [llength $unloaded] without loads"
figure unannotated [expr {[llength $unannotated] + [llength $partial]}] 0 "unannotated drivers"

# Check the constraints
# The clock gate enables under a don't-care are held by a tie or by the
# mode's case analysis and have nothing to time, so they and the stopped
# partitions are left out of the count.
#
# A spare cell's pins are left out as well, where the spare rule
# (scripts/spares/spare_rule.tcl) names its instance: the top's spare flops
# with the asynchronous set and reset have their clock tied, so they are
# unclocked registers by design. A flop that is no spare still counts.
source scripts/spares/spare_rule.tcl
set spare_kinds(sutlej_crg) [spare_rule::kinds [spare_rule::read_mix sutlej_crg]]
set spare_kinds(crg_part) [spare_rule::kinds [spare_rule::read_mix crg_part]]
proc spare_pin {name} {
  set inst [file dirname $name]
  set level sutlej_crg
  set local $inst
  if {[regexp {^(u_part[0-9]+)/(.*)$} $inst -> partition local]} {
    set level crg_part
  }
  set cells [get_cells -quiet $inst]
  if {[llength $cells] != 1 || [string first / $local] >= 0} {
    return 0
  }
  return [expr {[spare_rule::kind_of $::spare_kinds($level) $local [get_property $cells ref_name]] ne ""}]
}
progress "Running check_setup"
check_setup -verbose > $out_dir/check_setup.rpt
set findings {}
set excused 0
set spares_excused 0
set held_enables [lmap pin $open_enables {pin_name $pin}]
set heading ""
set lines [split [read [set file [open $out_dir/check_setup.rpt]]] "\n"]
close $file
foreach line $lines {
  if {[regexp {^Warning[^:]*: (.*)$} $line -> heading]} {
    lappend findings [list $heading {}]
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $heading ne ""} {
    if {[under_stopped $name] || $name in $held_enables} {
      incr excused
    } elseif {[spare_pin $name]} {
      incr spares_excused
    } else {
      lset findings end 1 [concat [lindex $findings end 1] [list $name]]
    }
  } elseif {[string trim $line] ne ""} {
    lappend findings [list "unparsed: $line" {}]
  }
}
set counted 0
foreach finding $findings {
  lassign $finding heading names
  set count [llength $names]
  if {$count == 0 && ![string match "There are*" $heading] && ![string match "There is*" $heading]} {
    set count 1
  }
  if {$count} {
    puts "  $heading ([llength $names] outside the stopped partitions)"
    foreach name [lrange $names 0 4] {
      puts "    $name"
    }
  }
  incr counted $count
}
verdict check_setup [expr {$counted == 0}] "$counted findings, $excused left out, $spares_excused spare pins left out"
figure check_setup $counted 0 "check_setup findings"

# Measure setup and hold
progress "Timing setup and hold"
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set timed [expr {abs($wns) < 1e6}]
  verdict ${check}_paths $timed "worst $check slack [format %.1f $wns]"
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    lappend worst [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [pin_name [get_property $path startpoint]] [pin_name [get_property $path endpoint]]]
  }
  puts [join [lrange $worst 0 4] "\n"]
  if {$timed} {
    set failing [sta::endpoint_violation_count $side]
    verdict ${check}_slack [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $failing]
  }
  figure ${check}_wns_ps [format %.1f $wns] ">= 0" "$check WNS (ps)"
  figure ${check}_tns_ps [format %.1f $tns] "0" "$check TNS (ps)"
  report_checks -path_delay $side -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/paths_$check.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -format end -digits 1 \
    > $out_dir/failing_$check.rpt
}

# Time the paths across each partition edge
# The clock arrivals at the launching and capturing registers show how well
# the two sides of an edge are balanced.
progress "Timing the paths across the partition edges"
file delete -force $out_dir/boundary_paths.rpt
set out [open $out_dir/boundary.rpt w]
puts $out [format "%-8s %-9s %-6s %9s %8s %8s  %s" instance direction check slack launch capture path]
set boundary_worst(setup) 1e30
set boundary_worst(hold) 1e30
foreach inst $partitions {
  set edge_pins(in) [lsearch -all -inline -not -exact [get_pins $inst/* -filter "direction == input"] [get_pins $inst/clk]]
  set edge_pins(out) [get_pins $inst/* -filter "direction == output"]
  foreach direction {in out} {
    foreach {check side} {setup max hold min} {
      set worst [worst_path [find_timing_paths -through $edge_pins($direction) -path_delay $side \
        -group_path_count 1 -sort_by_slack]]
      set line [format "%-8s %-9s %-6s" $inst ${direction}bound $check]
      if {$worst eq ""} {
        if {$inst ni $stopped} {
          verdict boundary_paths 0 "no $check path ${direction}bound at $inst"
        }
        append line "      none"
      } else {
        lassign $worst slack start end launch_pins capture_pins
        set boundary_worst($check) [expr {min($boundary_worst($check), $slack)}]
        append line [format " %9.1f %8s %8s  %s -> %s" $slack [arrival_text $launch_pins $side] \
          [arrival_text $capture_pins [expr {$side eq "max" ? "min" : "max"}]] $start $end]
        report_checks -through $edge_pins($direction) -path_delay $side -group_path_count 1 \
          -format full_clock_expanded -digits 1 >> $out_dir/boundary_paths.rpt
      }
      progress "  $line"
      puts $out $line
    }
  }
}
close $out
foreach check {setup hold} {
  set worst $boundary_worst($check)
  figure boundary_${check}_ps [expr {$worst < 1e29 ? [format %.1f $worst] : "none"}] ">= 0" \
    "worst $check slack across an edge (ps)"
}

# Time the paths from and to the top's ports
progress "Timing the paths at the top's ports"
file delete -force $out_dir/port_paths.rpt
set out [open $out_dir/port.rpt w]
puts $out [format "%-9s %-6s %9s  %s" direction check slack path]
foreach {direction through ports} [list in -from [all_inputs -no_clocks] out -to [all_outputs]] {
  foreach {check side} {setup max hold min} {
    set worst [worst_path [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -sort_by_slack]]
    set line [format "%-9s %-6s" ${direction}bound $check]
    if {$worst eq ""} {
      verdict port_paths 0 "no $check path ${direction}bound at the ports"
      append line "      none"
    } else {
      lassign $worst slack start end
      append line [format " %9.1f  %s -> %s" $slack $start $end]
      figure port_${direction}_${check}_ps [format %.1f $slack] ">= 0" "worst $check slack ${direction}bound at a port (ps)"
      report_checks $through $ports -path_delay $side -group_path_count 1 \
        -format full_clock_expanded -digits 1 >> $out_dir/port_paths.rpt
    }
    progress "  $line"
    puts $out $line
  }
}
close $out

finish
