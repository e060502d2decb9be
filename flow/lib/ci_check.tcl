# Placed design checks for CI

source flow/lib/common.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

load_stage 3_place SS
set block [ord::get_db_block]

# Constraints that match nothing
set misses [read_constraints]
foreach miss $::sdc_misses {
  puts "  $miss"
}
verdict constraints_match [expr {$misses == 0}] "$misses names in $sdc_files match nothing"

# Unconstrained endpoints
set_wire_parasitics
estimate_parasitics -placement
set unconstrained 0
foreach issue [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [expr {[llength $issue] - 1}]
  foreach object [lrange $issue 1 10] {
    puts "  $object"
  }
}
verdict constrained_endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# Macro legality
set core [$block getCoreArea]
set dbu_per_micron [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems] > 0} {
    puts "  $name: [join $problems {, }]"
    incr illegal
  }
}
verdict macros_legal [expr {$illegal == 0 && [llength $macros] > 0}] \
  "[llength $macros] macros, $illegal illegal"

# Supply connections
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr unconnected
    }
  }
}
verdict supply_pins [expr {$unconnected == 0}] "$unconnected supply pins unconnected"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $ok [expr {$ok ? "every instance reaches the grid" : $message}]
}

if {$failures > 0} {
  puts "CI checks: $failures failed"
  exit 1
}
puts "CI checks: all passed"
