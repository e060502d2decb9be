# Spare cell check

set level [expr {[info exists ::env(SPARES_LEVEL)] ? $::env(SPARES_LEVEL) : ""}]
set odb_file [expr {[info exists ::env(SPARES_ODB)] && $::env(SPARES_ODB) ne "" ? $::env(SPARES_ODB) : "build/$level/6_final.odb"}]
set eco_mode [expr {[info exists ::env(SPARES_ECO)] && $::env(SPARES_ECO) eq "1"}]
set case_file [expr {[info exists ::env(SPARES_CASE)] ? $::env(SPARES_CASE) : ""}]
set distance_limit_um 25.0
source [file join [file dirname [info script]] spare_rule.tcl]

# Verdicts
set failures {}
set checks 0
set notes {}

proc note {text} {
  lappend ::notes $text
}

proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures $name
  }
  foreach text $::notes {
    puts "  $text"
  }
  set ::notes {}
}

proc finish {} {
  global failures checks level
  if {[llength $failures] > 0} {
    puts "Spare check: FAIL ($level, [llength $failures] of $checks checks: [join $failures {, }])"
    exit 1
  }
  puts "Spare check: PASS ($level, $checks checks)"
  exit 0
}

# Show at most a few lines of a kind
proc note_some {lines {limit 12}} {
  foreach text [lrange $lines 0 [expr {$limit - 1}]] {
    note $text
  }
  if {[llength $lines] > $limit} {
    note "... and [expr {[llength $lines] - $limit}] more"
  }
}

# Read the mix and the layout
if {$level ni {crg_part sutlej_crg}} {
  verdict inputs 0 "SPARES_LEVEL is '$level', not crg_part or sutlej_crg"
  finish
}
if {[catch {spare_rule::read_level $level} level_file]} {
  verdict inputs 0 $level_file
  finish
}
set mix [dict get $level_file mix]
set pitch [dict get $level_file pitch]
if {![file readable $odb_file]} {
  verdict inputs 0 "$odb_file cannot be read"
  finish
}
puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  verdict inputs 0 "$odb_file holds [$block getName], not $level"
  finish
}
verdict inputs 1 "$odb_file, mix of [dict size $mix] kinds at a pitch of $pitch um from flow/$level/spare.tcl[expr {$eco_mode ? ", used spares allowed (SPARES_ECO=1)" : ""}]"

if {$case_file ne ""} {
  puts "Applying $case_file"
  source $case_file
}

# Kinds that every cluster must hold
# A cluster takes a tie-high cell only when a flop of the mix has async pins,
# as the flow inserts it.
set kinds [spare_rule::kinds $mix]
set need_high 0
set wanted [dict keys $mix]
lappend wanted tie_low
dict for {kind master_name} $mix {
  set master [[ord::get_db] findMaster $master_name]
  if {$master ne "NULL" && [$master findMTerm SETN] ne "NULL"} {
    set need_high 1
  }
}
if {$need_high} {
  lappend wanted tie_high
}

# Sort the spares into clusters
set clusters [dict create]
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set kind [spare_rule::kind_of $kinds $name $master_name]
  if {$kind ne ""} {
    dict set clusters [lindex [spare_rule::split_name $name] 0] $kind $inst
  } else {
    set reason [spare_rule::misnamed $kinds $name $master_name]
    if {$reason ne ""} {
      lappend misnamed $reason
    }
  }
}
set numbers [lsort -integer [dict keys $clusters]]

# Count the clusters against the flow's grid
source [file join $spare_rule::root flow lib spare.tcl]
set squares [llength [spare_sites $pitch]]
set complete [dict create]
set lacking {}
foreach cluster $numbers {
  set missing [lmap kind $wanted {expr {[dict exists $clusters $cluster $kind] ? [continue] : $kind}}]
  if {[llength $missing] == 0} {
    dict set complete $cluster 1
  } else {
    lappend lacking "spare_$cluster lacks [join $missing {, }]"
  }
}
set absent {}
for {set cluster 0} {$cluster < $squares} {incr cluster} {
  if {![dict exists $clusters $cluster]} {
    lappend absent spare_$cluster
  }
}
note_some $lacking
note_some $misnamed
if {[llength $absent] > 0} {
  note "no cell of [join $absent {, }]"
}
verdict clusters [expr {[llength $numbers] == $squares && [llength $lacking] == 0 && [llength $misnamed] == 0 && $squares > 0}] \
  "[llength $numbers] clusters for the $squares grid squares of $pitch um, [dict size $complete] hold all [llength $wanted] kinds, [llength $misnamed] cells named as spares outside the rule"

# Net of a pin, and whether an output is open
proc pin_net {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc is_open {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

proc signal_iterms {inst} {
  lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}
}

# Ties of each cluster
# Each tie cell must drive its cluster's net alone.
set tie_nets [dict create]
set tie_problems {}
foreach cluster $numbers {
  foreach {kind pin} {tie_low L tie_high H} {
    if {![dict exists $clusters $cluster $kind]} {
      continue
    }
    set tie [dict get $clusters $cluster $kind]
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend tie_problems "spare_${cluster}_$kind drives no net"
      continue
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      lappend tie_problems "[$net getName] of spare_${cluster}_$kind has [llength $drivers] drivers and [llength [$net getBTerms]] ports"
      continue
    }
    dict set tie_nets $cluster $kind [$net getName]
  }
}
note_some $tie_problems
verdict ties [expr {[llength $tie_problems] == 0 && [llength $numbers] > 0}] \
  "[dict size $tie_nets] clusters with their tie nets"

# Pins of each spare against the state that the flow leaves
# Gates have every input on the tie-low net and every output open. A flop has
# D on the tie-low net and its async pins on the tie-high net. A scan flop's
# clock, enable and scan input belong to the tree and the chain, and its QN
# to the chain; a flop that is not a scan flop keeps its clock on the tie-low
# net and its output open. A spare with a pin otherwise is used, and a
# floating input is broken.
set used [dict create]
set broken {}
set flop_counts [dict create scan 0 other 0]
foreach cluster $numbers {
  set low [expr {[dict exists $tie_nets $cluster tie_low] ? [dict get $tie_nets $cluster tie_low] : ""}]
  set high [expr {[dict exists $tie_nets $cluster tie_high] ? [dict get $tie_nets $cluster tie_high] : ""}]
  dict for {kind inst} [dict get $clusters $cluster] {
    if {$kind in {tie_low tie_high}} {
      continue
    }
    set master [$inst getMaster]
    set sequential [$master isSequential]
    set scan [expr {$sequential && [$master findMTerm SI] ne "NULL"}]
    if {$sequential} {
      dict incr flop_counts [expr {$scan ? "scan" : "other"}]
    }
    set changes {}
    foreach iterm [signal_iterms $inst] {
      set pin [[$iterm getMTerm] getName]
      set net [pin_net $iterm]
      if {[$iterm isOutputSignal]} {
        if {!$scan && ![is_open $iterm]} {
          lappend changes "$pin drives $net"
        }
        continue
      }
      if {$net eq ""} {
        lappend broken "[$inst getName]/$pin floats"
        continue
      }
      if {$scan && $pin in {CLK SE SI}} {
        if {$net in [list $low $high]} {
          lappend broken "[$inst getName]/$pin is on the tie net $net"
        }
        continue
      }
      set expected [expr {$sequential && $pin in {SETN RESETN} ? $high : $low}]
      if {$net ne $expected || $expected eq ""} {
        lappend changes "$pin on $net"
      }
    }
    if {[llength $changes] > 0} {
      dict set used [$inst getName] [list $cluster [join $changes {, }]]
    }
  }
}
set used_lines [lmap {name entry} $used {expr {"used[expr {$eco_mode ? "" : " without SPARES_ECO=1"}]: $name ([lindex $entry 1])"}}]
note_some $broken
note_some $used_lines [expr {$eco_mode ? 1000 : 12}]
verdict pins [expr {[llength $broken] == 0 && ($eco_mode || [dict size $used] == 0) && [llength $numbers] > 0}] \
  "[dict size $used] spares used[expr {$eco_mode ? " by an ECO" : ""}], [llength $broken] broken, every other spare on its ties with its outputs open"

# Keep dont_touch on the ties and on every spare gate that no ECO has used
# An ECO clears it to rewire a gate, so a used gate may be without it.
set touchable {}
set kept 0
foreach cluster $numbers {
  dict for {kind inst} [dict get $clusters $cluster] {
    if {[[$inst getMaster] isSequential] || [dict exists $used [$inst getName]]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      incr kept
    } else {
      lappend touchable [$inst getName]
    }
  }
}
if {[llength $touchable] > 0} {
  note "without dont_touch: [join [lrange $touchable 0 19] {, }][expr {[llength $touchable] > 20 ? " ..." : ""}]"
}
verdict dont_touch [expr {[llength $touchable] == 0 && $kept > 0}] \
  "$kept ties and unused spare gates with dont_touch, [llength $touchable] without"

# Full clusters and their centroids
# A cluster is full when it holds every kind and no spare of it is used.
set full [dict create]
foreach cluster [dict keys $complete] {
  set taken 0
  set xs {}
  set ys {}
  dict for {kind inst} [dict get $clusters $cluster] {
    if {[dict exists $used [$inst getName]]} {
      set taken 1
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {!$taken} {
    dict set full $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

# Distance of every standard cell to its nearest full cluster
# Taps, fill, decaps, macros and the spares themselves are left out.
set centroids [dict values $full]
set worst -1.0
set worst_cell ""
set beyond 0
set counted 0
set unplaced {}
set limit [expr {$distance_limit_um * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {[spare_rule::kind_of $kinds [$inst getName] $master_name] ne ""} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  incr counted
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e30
  foreach centre $centroids {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell "[$inst getName] ($master_name)"
  }
  if {$nearest > $limit} {
    incr beyond
  }
}
if {[llength $unplaced] > 0} {
  note "[llength $unplaced] cells are not placed, such as [lindex $unplaced 0]"
}
if {[dict size $full] > 0 && $counted > 0} {
  set worst_text "[format %.2f [expr {$worst / $dbu}]] um at $worst_cell"
} else {
  set worst_text "none, with no full cluster"
  set beyond $counted
}
note "worst distance: $worst_text"
# Report the distance of an ECO layout without judging it
# Clusters that the ECO used are no longer full, and the reach of the spares
# is a target of the base, which the ECO leaves as it was.
verdict distance [expr {[dict size $full] > 0 && $counted > 0 && [llength $unplaced] == 0 &&
    ($beyond == 0 || $eco_mode)}] \
  "$counted standard cells, [dict size $full] full clusters, $beyond beyond $distance_limit_um um[expr {$eco_mode ? " (not judged for an ECO layout)" : ""}]"

# Summary of the level
set by_master [dict create]
dict for {cluster cells} $clusters {
  dict for {kind inst} $cells {
    dict incr by_master [[$inst getMaster] getName]
  }
}
set spare_count [tcl::mathop::+ 0 {*}[dict values $by_master]]
puts "$level: [llength $numbers] clusters, [dict size $full] full, $spare_count spare cells"
foreach master_name [lsort [dict keys $by_master]] {
  puts [format "  %-26s %5d" $master_name [dict get $by_master $master_name]]
}
puts "$level: [expr {[dict get $flop_counts scan] + [dict get $flop_counts other]}] spare flops, [dict get $flop_counts scan] of them scan flops"
puts "$level: worst distance $worst_text, $beyond cells beyond $distance_limit_um um"
finish
