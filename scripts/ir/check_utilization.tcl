# Utilization and SLVT check

# Targets of the specification
set target_utilization 0.54
set utilization_tolerance 0.02
set slvt_limit 0.32

set block_name $::env(BLOCK)
set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "build/$block_name/6_final.odb"}]
source flow/lib/platform.tcl

set failures {}
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures $name
  }
}

# Read the final database
# Only the routed and filled layout counts, so a missing database fails.
if {![file exists $database]} {
  puts "FAIL database_$block_name: $database does not exist"
  puts "Utilization check of $block_name: failed"
  exit 1
}
puts "Utilization check of $block_name: reading $database"
read_db $database
set block [ord::get_db_block]

# Apply a bad case, when one is given
if {[info exists ::env(UTILIZATION_CASE)] && $::env(UTILIZATION_CASE) ne ""} {
  puts "Applying $::env(UTILIZATION_CASE)"
  source $::env(UTILIZATION_CASE)
}

# Sort the instances
# Fill and decap cells carry no logic and stand where cells are not, so
# they count neither in the utilization nor among the instances.
set instances 0
set slvt 0
set fill 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match -nocase *DECAP* $name] || [string match FILL* $name]} {
    incr fill
    continue
  }
  incr instances
  if {[string match *_ASAP7_75t_$vt_suffix(SLVT) $name]} {
    incr slvt
  }
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
puts "Utilization check of $block_name: $instances instances, $fill fill and decap cells left out"

# Check the partition's utilization
if {$block_name eq "crg_part"} {
  puts "Checking utilization"
  set core [$block getCoreArea]
  set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# Check the SLVT share
puts "Checking the SLVT share"
set share [expr {$instances > 0 ? double($slvt) / $instances : 1.0}]
verdict slvt_share [expr {$instances > 0 && $share <= $slvt_limit}] \
  [format "%d of %d instances, %.1f%%, limit %.0f%%" $slvt $instances [expr {100 * $share}] [expr {100 * $slvt_limit}]]

# Require the failures that a bad case names
if {[info exists expected_failures]} {
  foreach pattern $expected_failures {
    if {[lsearch -glob $failures $pattern] < 0} {
      puts "Utilization check: $::env(UTILIZATION_CASE) should fail $pattern, which passed"
      exit 0
    }
  }
}

if {[llength $failures] > 0} {
  puts "Utilization check of $block_name: [llength $failures] failed"
  exit 1
}
puts "Utilization check of $block_name: all passed"
