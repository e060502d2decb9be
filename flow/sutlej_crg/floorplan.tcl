# sutlej_crg floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Measure the netlist
# The partition outline comes from its abstract view, and the top's cell area
# counts the scan swap and the growth that placement and repair bring.
set partitions [insts_of_master $partition_name]
set rams [insts_of_master fakeram7_64x256]
if {[llength $partitions] != 4 || [llength $rams] != 2} {
  error "expected four partitions and two cell buffer macros"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed_cell_area [expr {($cell_area + [scan_area_growth]) * (1.0 + $placement_growth)}]
puts [format "Floorplan: partition %.3f x %.3f um, cell buffer macro %.3f x %.3f um" \
  $partition_width $partition_height $ram_width $ram_height]
puts [format "Floorplan: top cells %.1f um2 (placed estimate %.1f)" $cell_area $placed_cell_area]

# Size the die
# The partitions stand in a row along the north with equal channels, and the
# die keeps a margin at its north, east and west edges.
set die_width [ceil_to [expr {4 * $partition_width + 3 * $partition_channel + 2 * $die_margin}] \
  $site_width]
set core_width [expr {$die_width - 2 * $core_margin}]

# Size the east end of the strip
# The fab_ port registers take a column at the east edge. Each macro has its
# halo and, west of its pin edge, a strip for the hold buffers of its inputs.
set flop_master [$db findMaster [vt_cell SDFHx1 [lindex $vts 0]]]
set flop_area [expr {[microns [$flop_master getWidth]] * [microns [$flop_master getHeight]]}]
set fab_ports [ports_matching {fab_*}]
set port_column [ceil_to [expr {[llength $fab_ports] * $flop_area / ($port_register_density * $ram_height)}] \
  $site_width]
set buffer_master [$db findMaster [vt_cell BUFx2 [lindex $vts 0]]]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set hold_strips {}
foreach inst $rams {
  set inputs [macro_logic_inputs $inst]
  set depth [ceil_to [expr {$inputs * $hold_buffers_per_input * $buffer_area / \
    ($hold_buffer_density * $ram_height)}] $site_width]
  lappend hold_strips $depth
  puts [format "Floorplan: %s has %d logic inputs, hold strip %.2f um wide" [$inst getName] $inputs $depth]
}
set ram_slot [expr {$ram_width + 2 * $macro_halo}]

# Size the column between the cell buffer macros
# The packer, the cell buffer and the grant buffer sit between the two macros,
# whose pin edges face them. The first routed run had both macros facing west,
# so every net of the eastern macro and every read bit of the western one
# crossed a macro on M6, and global routing overflowed there.
set column_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach unit $east_column_units {
    if {[string match $unit.* [$inst getName]]} {
      set master [$inst getMaster]
      set column_area [expr {$column_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
}
set column_width [ceil_to [expr {$column_area * (1.0 + $placement_growth) / \
  ($east_column_density * $ram_height)}] $site_width]
puts [format "Floorplan: east column %.1f um2 of cells, %.2f um wide" $column_area $column_width]
set east_end_width [expr {$port_column + 2 * $ram_slot + [lindex $hold_strips 0] + [lindex $hold_strips 1] + \
  $column_width}]

# Size the strip
# The strip is as tall as a cell buffer macro with its halo, or taller if the
# top's cells need it at the strip's utilization.
set strip_free_width [expr {$core_width - $east_end_width}]
set strip_for_macros [ceil_to [expr {$ram_height + 2 * $macro_halo}] $row_height]
set strip_for_cells [ceil_to [expr {$placed_cell_area / ($strip_utilization * $strip_free_width)}] $row_height]
set strip_height [expr {max($strip_for_macros, $strip_for_cells)}]
set core_height [ceil_to [expr {$strip_height + $partition_gap + $partition_height}] $row_height]
set die_height [expr {$core_margin + $core_height + $die_margin}]
puts [format "Floorplan: strip %.2f um tall (macros %.2f, cells %.2f at %.0f%%)" \
  $strip_height $strip_for_macros $strip_for_cells [expr {100 * $strip_utilization}]]
puts [format "Floorplan: die %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}]]

# Let the core end at the partitions' north edge
# The margin north of the partitions then has no straps of the core grid,
# which pdngen could not join to the pair's own grid.
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Keep rows in the strip only
# Above the strip the partitions leave only channels and margins of 5 to 10 um,
# which carry routing. Rows there would only hold taps and end caps.
set strip_top [dbu [expr {$core_margin + $strip_height}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $strip_top} {
    odb::dbRow_destroy $row
  }
}

# Place the partitions in a row along the north edge
# place_macro puts each copy on the routing tracks, so that the pins of every
# copy line up with the top's tracks.
set partition_y [expr {$core_margin + $strip_height + $partition_gap}]
set index 0
foreach inst $partitions {
  set x [expr {$die_margin + $index * ($partition_width + $partition_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  incr index
}

# Place the cell buffer macros at the east end of the strip
# The eastern macro stands in R0 and the western one mirrored (MY), so that
# both pin edges face the column between them. Each pin edge has its hold
# strip beside it, kept free in global placement, and the port column lies
# east of the eastern macro.
set ram_y [expr {$core_margin + ($strip_height - $ram_height) / 2.0}]
set ram_y [expr {$core_margin + floor(($ram_y - $core_margin) / $row_height) * $row_height}]
proc keep_hold_strip {block x0 x1 box} {
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
lassign $rams west_ram east_ram
lassign $hold_strips west_hold east_hold
set east_x [expr {$die_width - $core_margin - $port_column - $macro_halo - $ram_width}]
set west_x [expr {$east_x - $macro_halo - $east_hold - $column_width - $west_hold - $macro_halo - $ram_width}]
foreach inst [list $west_ram $east_ram] x [list $west_x $east_x] orientation {MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
  set box [$inst getBBox]
  puts [format "Floorplan: %s at (%.3f, %.3f) in %s" [$inst getName] [microns [$box xMin]] \
    [microns [$box yMin]] $orientation]
}
set west_box [$west_ram getBBox]
set east_box [$east_ram getBBox]
keep_hold_strip $block [expr {[$west_box xMax] + [dbu $macro_halo]}] \
  [expr {[$west_box xMax] + [dbu [expr {$macro_halo + $west_hold}]]}] $west_box
keep_hold_strip $block [expr {[$east_box xMin] - [dbu [expr {$macro_halo + $east_hold}]]}] \
  [expr {[$east_box xMin] - [dbu $macro_halo]}] $east_box

# Place the pins
# West and east pins lie along the strip on the horizontal layers, spread
# evenly over its height. South pins lie in the middle of the south edge with
# clk at its centre.
proc place_side_pins {names side y_start y_end layers} {
  set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]
  set pitch [expr {($y_end - $y_start) / max(1, [llength $names])}]
  set y [expr {$y_start + $pitch / 2.0}]
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set x [expr {$side eq "west" ? 0.108 : $die_width - 0.108}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.216 $width] -force_to_die_boundary -placed_status
    set y [expr {$y + $pitch}]
    incr i
  }
}

set strip_low [expr {$core_margin + 1.0}]
set strip_high [expr {$core_margin + $strip_height - 1.0}]
place_side_pins [ports_matching {iqm_enq0_* iqm_enq1_* iqm_gnt0_* iqm_gnt1_*}] west \
  $strip_low $strip_high $pin_layers_horizontal
place_side_pins [ports_matching {fab_req_valid fab_req_data* fab_req_credit fab_gnt_*}] east \
  $strip_low $strip_high $pin_layers_horizontal

set pin_pitch 0.432
set group_gap [expr {2 * $pin_pitch}]
set centre [expr {$die_width / 2.0}]
place_south_pins {clk} $centre $pin_pitch {M5}
set west_group [ports_matching {reg_clk reg_rst_n reg_req reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*}]
set x [expr {$centre - $group_gap - ([llength $west_group] + 1) * $pin_pitch - $group_gap}]
set x [place_south_pins $west_group $x $pin_pitch $pin_layers_vertical]
place_south_pins {rst_n} [expr {$x + $group_gap}] $pin_pitch $pin_layers_vertical
set x [expr {$centre + $group_gap}]
foreach group {{pwr_*} {tap_*} {scan_en scan_mode} {scan_in*} {scan_out*}} {
  set x [place_south_pins [ports_matching $group] $x $pin_pitch $pin_layers_vertical]
  set x [expr {$x + $group_gap}]
}

# Check that every signal pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no place"
  }
}
