# Design-rule check of the ECO's touched nets in the final database

# The detailed router in the scratch session of eco/route.tcl held the other
# nets as special wiring, and it does not apply the corner spacing rule of
# M2 and M3 (0.02 um between convex corners) against special wiring: the
# first such ECO passed the router clean and left seven corner spacing
# misses against held nets in sign-off's routing check. This script runs
# the detailed router's rule check on the database that eco/apply_wires.py
# wrote, where every net is regular again, over the touched nets' area, and
# writes each marker between a touched net and another net to
# eco_markers.txt as
# "layer x1 y1 x2 y2" in database units. eco/route_patch.sh then blocks the
# markers' places for the next routing round.

source flow/lib/common.tcl
read_db $build_dir/eco_routed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fh [open $build_dir/eco_touched.txt]
set touched [split [string trim [read $fh]] "\n"]
close $fh

# The database escapes a name's brackets, and the check's report does not,
# so markers are matched on names without the backslashes: matched as read,
# a marker on u_reg_ctrl.part_index[0] was not counted, and sign-off's
# routing check found it.
set touched_plain [lmap name $touched {string map {\\ {}} $name}]

# Area of the touched nets' wires, with a margin
set margin [expr {3 * $dbu}]
set box {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set rect [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
      set box $rect
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
        [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
    }
  }
}
if {$box eq ""} {
  error "ECO check: no touched net has a wire"
}
set die [$block getDieArea]
set box [list [expr {max([$die xMin], [lindex $box 0] - $margin)}] [expr {max([$die yMin], [lindex $box 1] - $margin)}] \
  [expr {min([$die xMax], [lindex $box 2] + $margin)}] [expr {min([$die yMax], [lindex $box 3] + $margin)}]]
puts [format "ECO check: area (%.2f %.2f) to (%.2f %.2f) um" {*}[lmap value $box {expr {$value / double($dbu)}}]]

foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
drt::check_drc -box $box -output_file $report_dir/eco.check.rpt -marker_name eco_check

# Read the markers from the check's report
# Each is "violation type: TYPE", "srcs: net:A net:B ..." and
# "bbox = (x1, y1) - (x2, y2) on Layer L" in microns.
set fh [open $report_dir/eco.check.rpt]
set lines [split [read $fh] "\n"]
close $fh
set markers {}
set type ""
set names {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set names {}
  } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
    set names {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
      }
    }
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $names $layer $x1 $y1 $x2 $y2]
  } elseif {$line ne "" && ![regexp {^(srcs|bbox|violation|type|comment)} $line]} {
    error "ECO check: unread line in the check's report: $line"
  }
}
set fh [open $build_dir/eco_markers.txt w]
set found 0
foreach marker $markers {
  lassign $marker type names layer x1 y1 x2 y2
  # A marker counts where it names a touched net and another net; one that
  # names a single net stands between that net and a cell's own shape
  set mine 0
  foreach name $names {
    if {[string map {\\ {}} $name] in $touched_plain} {
      set mine 1
    }
  }
  if {[llength [lsort -unique $names]] < 2} {
    set mine 0
  }
  puts "ECO check: $type on $layer at ($x1, $y1), nets $names[expr {$mine ? "" : " (not counted)"}]"
  if {$mine} {
    puts $fh [format "%s %d %d %d %d %s" $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] [join [lsort -unique $names]]]
    incr found
  }
}
close $fh
puts "ECO check: [llength $markers] markers in the area, $found on touched nets"
