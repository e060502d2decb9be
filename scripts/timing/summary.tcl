# Timing check summary

# With -bad, every session is a bad case that must fail as its case expects.
set bad [expr {[lindex $argv 0] eq "-bad"}]
if {$bad} {
  set argv [lrange $argv 1 end]
}
lassign $argv title report
set sessions [lrange $argv 2 end]

# Read each session's result
set columns {}
set labels {}
set failed 0
set notes {}
set inputs {}
set definitions {}
foreach dir $sessions {
  set name [file tail $dir]
  lappend columns $name
  set path $dir/result.txt
  if {![file readable $path]} {
    lappend notes "FAIL $name: no result, see its log"
    set failed 1
    continue
  }
  set file [open $path]
  set verdict ""
  set expected {}
  set case_met ""
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      input {
        if {[lrange $line 1 2] ni $inputs} {
          lappend inputs [lrange $line 1 2]
        }
      }
      case {
        lassign $line - case_file expected case_met
      }
      note {
        if {[lindex $line 1] ni $definitions} {
          lappend definitions [lindex $line 1]
        }
      }
      figure {
        lassign $line - key value limit label
        if {$key ni [dict keys $labels]} {
          dict set labels $key [list $label $limit]
        }
        set value_of($name,$key) $value
      }
      failure {
        lappend notes "[expr {$bad ? "  found in" : "FAIL"}] $name [lindex $line 1]: [lindex $line 2]"
      }
      verdict {
        set verdict [lindex $line 1]
      }
    }
  }
  close $file
  if {$verdict eq ""} {
    lappend notes "FAIL $name: result ends without a verdict"
    set failed 1
  } elseif {$bad} {
    if {$verdict eq "FAIL" && $case_met eq "1"} {
      lappend notes "PASS case $name: the check failed with [join $expected {, }] as expected"
    } else {
      lappend notes "FAIL case $name: the check gave $verdict without all of [join $expected {, }]"
      set failed 1
    }
  } elseif {$verdict ne "PASS"} {
    set failed 1
  }
}

# Write the table, one column for each session
set width 12
set lines [list $title "" "Inputs:"]
foreach input $inputs {
  lappend lines "  [lindex $input 0] ([lindex $input 1])"
}
lappend lines "" {*}$definitions
if {[llength $definitions]} {
  lappend lines ""
}
set row [format "%-44s %-8s" figure limit]
foreach name $columns {
  append row [format " %${width}s" $name]
}
lappend lines $row
dict for {key entry} $labels {
  lassign $entry label limit
  set row [format "%-44s %-8s" $label $limit]
  foreach name $columns {
    append row [format " %${width}s" [expr {[info exists value_of($name,$key)] ? $value_of($name,$key) : "-"}]]
  }
  lappend lines $row
}
lappend lines "" {*}$notes [expr {$failed ? "FAIL" : "PASS"}]

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
puts "Wrote $report"
exit $failed
