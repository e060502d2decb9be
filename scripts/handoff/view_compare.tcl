# Top view against its layout

lassign $argv layout_result view_result report

# Read a session's result
proc read_result {path} {
  set result [dict create paths {} references {} case {} sdc_misses "" sdc_error "" inputs {}]
  if {![file readable $path]} {
    return $result
  }
  set in [open $path]
  while {[gets $in line] >= 0} {
    switch [lindex $line 0] {
      input {
        dict lappend result inputs [lrange $line 1 2]
      }
      case {
        dict set result case [lrange $line 1 2]
      }
      sdc_misses - sdc_error {
        dict set result [lindex $line 0] [lindex $line 1]
      }
      reference {
        lassign $line - clock pin early late
        dict set result references $clock [list $pin $early $late]
      }
      path {
        lassign $line - class port check slack arrival required start end
        dict set result paths $class,$check [list $port $slack $arrival $required]
      }
    }
  }
  close $in
  dict set result read 1
  return $result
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

set layout [read_result $layout_result]
set view [read_result $view_result]
verdict results [expr {[dict exists $layout read] && [dict exists $view read]}] \
  "layout result $layout_result, view result $view_result"
if {[dict exists $layout read]} {
  set error [dict get $layout sdc_error]
  verdict layout_constraints [expr {[dict get $layout sdc_misses] eq "0" && $error eq ""}] \
    "[dict get $layout sdc_misses] names match nothing on the layout[expr {$error eq {} ? {} : {, read_sdc stopped: }}]$error"
}
if {[dict exists $view read]} {
  set error [dict get $view sdc_error]
  verdict view_constraints [expr {$error eq ""}] \
    "[expr {$error eq {} ? {read on the wrapper} : {read_sdc stopped on the wrapper: }}]$error"
}

# Compare each path with the view's budgets moved to the layout's reference
# The budgets count from the register nearest the mean clock arrival. In the
# wrapper that is the view's clock pin, and the insertion behind it lies
# inside the view's arcs. Moving the view's budgets by the difference of the
# two references leaves what the view itself gets wrong, which may be at most
# 5% of the clock period, the derate that the view's checks leave out.
set periods {clk 1111.0 reg_clk 4000.0}
set lines {}
lappend lines [format "%-8s %-18s %-6s %9s %9s %9s %9s %7s" class port check layout view moved difference limit]
foreach key [lsort [dict keys [dict get $layout paths]]] {
  lassign [split $key ,] class check
  set clock [expr {[string match reg_* $class] ? "reg_clk" : "clk"}]
  lassign [dict get $layout paths $key] port layout_slack
  if {![dict exists $view paths $key]} {
    verdict paths 0 "$class $check: no path on the view"
    continue
  }
  lassign [dict get $view paths $key] view_port view_slack
  if {$view_port ne $port || ![string is double -strict $layout_slack] || ![string is double -strict $view_slack]} {
    verdict paths 0 "$class $check: layout $port $layout_slack, view $view_port $view_slack"
    continue
  }
  if {![dict exists $layout references $clock] || ![dict exists $view references $clock]} {
    verdict references 0 "no reference of $clock"
    continue
  }
  set index [expr {$check eq "setup" ? 2 : 1}]
  set shift [expr {[lindex [dict get $layout references $clock] $index] - [lindex [dict get $view references $clock] $index]}]
  set sign [expr {([string match *_in $class] == ($check eq "setup")) ? -1 : 1}]
  set moved [expr {$view_slack + $sign * $shift}]
  set difference [expr {$moved - $layout_slack}]
  set limit [expr {0.05 * [dict get $periods $clock]}]
  lappend lines [format "%-8s %-18s %-6s %9.1f %9.1f %9.1f %+9.1f %7.1f" $class $port $check \
    $layout_slack $view_slack $moved $difference $limit]
  verdict agreement [expr {abs($difference) <= $limit}] \
    [format "%s %s %s: view %.1f ps with the layout's reference, layout %.1f ps" $class $port $check $moved $layout_slack]
}
if {![dict size [dict get $layout paths]]} {
  verdict paths 0 "no path timed on the layout"
}

# Judge a bad case by the failures that it expects
set case [dict get $view case]
set status [expr {[llength $failures] ? "FAIL" : "PASS"}]
if {[llength $case]} {
  lassign $case case_file expected
  set met [expr {$status eq "FAIL"}]
  foreach name $expected {
    if {$name ni $failures} {
      set met 0
    }
  }
  puts "Case $case_file expects [join $expected {, }]: [expr {$met ? {seen} : {not seen}}]"
  set status [expr {$met ? "PASS" : "FAIL"}]
}

# Write the report
set out [open $report w]
puts $out "Top view against its layout, slack in ps"
puts $out ""
foreach side {layout view} {
  foreach input [dict get [set $side] inputs] {
    puts $out "$side input: [join $input {, }]"
  }
  dict for {clock reference} [dict get [set $side] references] {
    lassign $reference pin early late
    puts $out "$side reference of $clock: [expr {$pin eq {} ? {ideal edge} : $pin}], early $early, late $late"
  }
}
puts $out ""
puts $out [join $lines "\n"]
puts $out ""
puts $out "failures: [expr {[llength $failures] ? [join [lsort -unique $failures] {, }] : {none}}]"
puts $out "verdict $status"
close $out
puts [join $lines "\n"]
puts "$status, see $report"
exit [expr {$status eq "PASS" ? 0 : 1}]
