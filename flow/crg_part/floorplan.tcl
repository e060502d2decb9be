# crg_part floorplan

set block [ord::get_db_block]

# Measure the netlist
# Cell area counts the scan swap and the growth that placement and repair
# bring, so that utilization is met on the placed design.
set macros [insts_of_master fakeregfile_128x64]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed_cell_area [expr {($cell_area + [scan_area_growth]) * (1.0 + $placement_growth)}]
set core_area [expr {($placed_cell_area + $macro_area) / $core_utilization}]

# Size the core from the top's aspect
# With n partitions of core w by h in a row, the top is n(w + 2m) + W wide and
# h + 2m + H tall. Setting the width to the aspect a times the height, with
# h = A/w, gives n w^2 + (n 2m + W - a(2m + H)) w - a A = 0.
set n $top_partitions
set linear [expr {$n * 2 * $core_margin + $top_added_width - $top_aspect * (2 * $core_margin + $top_added_height)}]
set root [expr {(-$linear + sqrt($linear * $linear + 4 * $n * $top_aspect * $core_area)) / (2 * $n)}]
set core_width [ceil_to $root $site_width]
set core_height [ceil_to [expr {$core_area / $core_width}] $row_height]
puts [format "Floorplan: core from utilization %.3f x %.3f um" $core_width $core_height]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
      || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "core_size $core_size is not on the site grid"
  }
  puts [format "Floorplan: core held at %.3f x %.3f um, utilization estimate %.3f" \
    $core_width $core_height [expr {($placed_cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set top_width [expr {$n * $die_width + $top_added_width}]
set top_height [expr {$die_height + $top_added_height}]
puts [format "Floorplan: cells %.1f um2 (placed estimate %.1f), macros %.1f um2, core area %.1f um2" \
  $cell_area $placed_cell_area $macro_area $core_area]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
puts [format "Floorplan: top die about %.1f x %.1f um, aspect %.2f" \
  $top_width $top_height [expr {$top_width / $top_height}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Pair the macros by parity
# Each pair holds the pending and the outstanding bank of one parity, with the
# pending bank at the west. Parity 0 stands in the west half.
set pairs {}
foreach parity {0 1} {
  set pair {}
  foreach kind {pend outs} {
    set found {}
    foreach inst $macros {
      if {[string match g_${kind}?${parity}?.* [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "[llength $found] macros of bank $kind $parity"
    }
    lappend pair {*}$found
  }
  lappend pairs $pair
}

# Size the strips for hold buffers
# The fakeregfile inputs need about 50 ps of hold at every corner, which is
# about five buffers an input, placed along the macro's pin edge.
set buffer_master [[ord::get_db] findMaster [vt_cell BUFx2 [lindex $vts 0]]]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
foreach inst $macros {
  set inputs [macro_logic_inputs $inst]
  set strip_area [expr {$inputs * $hold_buffers_per_input * $buffer_area / $hold_buffer_density}]
  set hold_strip($inst) [ceil_to [expr {$strip_area / $macro_height}] $site_width]
  puts [format "Floorplan: %s has %d logic inputs, hold strip %.3f um wide" \
    [$inst getName] $inputs $hold_strip($inst)]
}

# Size each pair's column
# The column between the macros of a pair holds the parity's two bank
# pipelines beside the macros at the target utilization, the hold strips and
# both halos.
set logic_width [expr {$bank_logic_area / $core_utilization / $macro_height}]
set column_width 0
foreach pair $pairs {
  lassign $pair west east
  set width [ceil_to [expr {$logic_width + $hold_strip($west) + $hold_strip($east) + 2 * $macro_halo}] \
    $site_width]
  set column_width [expr {max($column_width, $width)}]
}
puts [format "Floorplan: bank column %.3f um wide (%.2f um of bank logic)" $column_width $logic_width]

# Put the macros' pins on M4 tracks
# Each macro stands on the highest track offset that keeps it inside the core.
set offsets {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lappend offsets [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
}
set pin_offset [tcl::mathfunc::min {*}$offsets]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] \
  track_origin track_count track_step
set highest [expr {[dbu [expr {$core_margin + $core_height - $macro_height}]] + $pin_offset}]
set macro_y [microns [expr {$highest - ($highest - $track_origin) % $track_step - $pin_offset}]]

# Place the pairs along the north edge
# Each pair is centred on a quarter of the core. The west macro is mirrored
# (MY), so that its pin edge, the LEF's west edge, faces east into the column,
# and the east macro stays R0 with its pin edge facing west.
set index 0
foreach pair $pairs {
  lassign $pair west east
  set centre [expr {$core_margin + $core_width * (2 * $index + 1) / 4.0}]
  set west_x [expr {$centre - $column_width / 2.0 - $macro_width}]
  set east_x [expr {$centre + $column_width / 2.0}]
  if {$west_x - $macro_halo < $core_margin} {
    error "pair $index does not fit in its half of the core"
  }
  foreach inst [list $west $east] x [list $west_x $east_x] orient {MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
  }
  incr index
}

# Keep the hold strips free of logic
# A soft blockage along each pin edge, outside the halo, keeps global
# placement off the strip, and later repair may fill it.
foreach inst $macros {
  set box [$inst getBBox]
  set depth [dbu $hold_strip($inst)]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + [dbu $macro_halo]}]
    set x2 [expr {$x1 + $depth}]
  } else {
    set x2 [expr {[$box xMin] - [dbu $macro_halo]}]
    set x1 [expr {$x2 - $depth}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Place the pins on the south edge
# Lanes to the top's west end (enqueue router, grant merger) are at the west,
# the increment lane to the packer at the east, and the register, settings,
# status, test and clock pins in the middle, with clk at the centre.
set group_gap [expr {2 * $pin_pitch}]
set x [expr {$core_margin + 1.0}]
foreach lane {enq0 enq1 gin0 gin1} {
  set x [place_south_pins [ports_matching [list ${lane}_valid ${lane}_data* ${lane}_credit]] \
    $x $pin_pitch $pin_layers]
  set x [expr {$x + $group_gap}]
}
set west_end $x

set centre [expr {$die_width / 2.0}]
set settings [ports_matching {cfg_*}]
set x [expr {$centre - $group_gap - [llength $settings] * $pin_pitch}]
if {$x < $west_end} {
  error "settings pins overlap the west lanes"
}
place_south_pins $settings $x $pin_pitch $pin_layers
place_south_pins {clk} $centre $pin_pitch {M5}

set x [expr {$centre + $group_gap}]
foreach group {{rst_n} {csr_*} {stat_*} {mbist_*} {scan_*}} {
  set x [place_south_pins [ports_matching $group] $x $pin_pitch $pin_layers]
  set x [expr {$x + $group_gap}]
}
set east_start $x

set increments [ports_matching {inc_valid inc_data* inc_credit}]
set x [expr {$die_width - $core_margin - 1.0 - [llength $increments] * $pin_pitch}]
if {$x < $east_start} {
  error "increment pins overlap the middle group"
}
place_south_pins $increments $x $pin_pitch $pin_layers

# Check that every signal pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}
