# sutlej_crg clock tree

source flow/lib/balance_procs.tcl

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
set_routing_layers -clock M4-M7

set block [ord::get_db_block]
set gate_buffer [vt_cell BUFx12f LVT]
set delay_buffer [vt_cell BUFx2 LVT]
set tree_buffers [lmap cell {BUFx4 BUFx8 BUFx12f} {vt_cell $cell LVT}]

# Stop balancing within half a delay buffer
set balance_tolerance 10.0

# Spread of the top's own leaves
# The partitions' own sinks spread over about 60 ps around their middle, so
# top leaves within 50 ps keep the block inside its 100 ps once both are
# centred on one another.
set leaf_spread 40.0

# Widest group of sinks that one leaf keeps
set leaf_diameter 40.0

# Place each partition gate at its partition's clock pin
# The gate then drives the pin over a few microns, and the trunk reaches the
# four gates on the strip's top rows. The RTL's ICGx1 gave the pin a 144 ps
# edge at SS, so the gate is swapped for ICGx4.
set gate_pins {}
set gate_master [[ord::get_db] findMaster [vt_cell ICGx4 LVT]]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set sink_pin [sta::sta_to_db_pin $sink]
  lassign [$sink_pin getAvgXY] found x y
  if {!$found || [llength $sink] != 1} {
    error "clock gate [get_full_name $gate] drives [llength $sink] pins, not one partition pin"
  }
  set box [[$sink_pin getInst] getBBox]
  set gate_inst [sta::sta_to_db_inst $gate]

  # Swap the RTL's gate for a stronger one, which drives the partition's
  # clock pin with a sharp edge
  $gate_inst swapMaster $gate_master
  $gate_inst setLocation [expr {$x - [[$gate_inst getMaster] getWidth] / 2}] \
    [expr {[$box yMin] - round(($partition_gap + 1.0) * [$block getDbUnitsPerMicron])}]
  lappend gate_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  puts "Clock: [get_full_name $gate] placed at the clock pin of [[$sink_pin getInst] getName]"
}

# Take the cell buffer macros off the tree while it is built
set macro_clocks [detach_macro_clocks {fakeram7_64x256}]

# Take the partition gates off the clock while the top's tree is built
# The gates join the clock port's net again afterwards, so that the trunk to
# them starts at the pin and not at a leaf of the top's tree.
set gate_iterms {}
foreach pin $gate_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend gate_iterms $iterm
  $iterm disconnect
}

# Nets of the clocks that get a tree
# The port nets, and the net behind each inverter that a port drives: the
# TAP's falling-edge flops (instruction, BIST control and TDO) hang on the
# inverted tap_tck, whose inverter alone drives their clock pins with an edge
# slower than the clock pin slew limit.
set tree_nets {clk reg_clk tap_tck}
foreach port_net {clk reg_clk tap_tck} {
  foreach pin [get_pins -of_objects [get_nets $port_net] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match INV* [get_property $cell ref_name]]} {
      set inverted [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend tree_nets [[sta::sta_to_db_net $inverted] getName]
      puts "Clock: [get_full_name $inverted] behind [get_full_name $cell] gets a tree of its own"
    }
  }
}

# Build the top's own tree and the other clocks' trees
clock_tree_synthesis -buf_list $tree_buffers -root_buf $gate_buffer \
  -clk_nets $tree_nets \
  -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# Join the gates to the clock port and buffer the trunk
set port_net [[ord::get_db_block] findNet clk]
foreach iterm $gate_iterms {
  $iterm connect $port_net
}
set own_root [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input && lib_pin_name == A"]]]
puts "Clock: the top's own tree starts at $own_root"
repair_clock_nets

# Hang the cell buffer macros on the nearest leaves of the top's own tree
attach_macro_clocks $macro_clocks clknet_leaf_*_clk [vt_cell BUFx12f LVT]

# Balance the top's own sinks to the partitions' flops
# A partition's flops are clocked later than its pin by the insertion that
# its view gives. Delay buffers at the root of the earlier side bring the
# mean arrivals within one buffer's delay.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the top's own leaves
# The east column's leaves came 35 ps after the strip's and the top's own
# sinks spread over 126 ps, more than the block's skew limit alone.
set own_leaves [lmap cell [concat [get_cells clkbuf_leaf_*_clk] [get_cells *_clk_clkbuf]] {get_full_name $cell}]
lappend own_leaves {*}[split_spread_leaves $own_leaves $leaf_diameter]
estimate_parasitics -placement
balance_clock_leaves $own_leaves $delay_buffer $leaf_spread 3

# Read the partition's insertion from its slow view
set view [string map {%CORNER% SS} [lindex $macro_libs end]]
set fh [open $view]
set view_text [read $fh]
close $fh
foreach kind {min max} {
  if {![regexp "${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" \
      $view_text -> insertion($kind)]} {
    error "$view gives no ${kind}_clock_tree_path for the clock pin"
  }
}

# Aim at the middle of the partition's sinks
# Its earliest and latest sinks then lie as far before the top's sinks as
# after them.
set partition_insertion [expr {($insertion(min) + $insertion(max)) / 2.0}]
puts [format "Clock: partition insertion %.1f to %.1f ps from %s, aiming at %.1f ps" \
  $insertion(min) $insertion(max) $view $partition_insertion]

# Clock arrival at a partition's clock pin, late as at the flops
# The pin's own arrival property also holds data through the gate's enable,
# so the clock is read from the capture path of a hold check into the
# partition. The path is taken at SS, where the arrivals are compared: the
# worst hold check is at FF, whose delays are about half, and balancing
# against those left the partitions' flops 90 ps after the top's sinks once
# routed.
proc partition_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  set path_end [find_timing_paths -from [get_clocks clk] -to $inputs -path_delay min -corner SS]
  set clock_path [$path_end target_clk_path]
  if {[get_full_name [$clock_path pin]] ne "$inst/clk"} {
    error "the clock of $inst arrives at [get_full_name [$clock_path pin]]"
  }
  return [expr {[$clock_path arrival] * 1e12}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set own_sinks [clock_sinks [get_full_name [get_nets -of_objects [get_pins $own_root/Y]]]]
puts "Clock: [llength $own_sinks] flops on the top's own tree"
set partition_pins {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lappend partition_pins [list $gate [get_full_name [get_cells -of_objects $sink]]]
}

# Delay the top's own root until its sinks meet the latest partition
# A step that would overshoot by more than it gains is not taken. The root
# takes the strong buffer, because a BUFx2 there drove the whole tree and
# gave 65 ps with a slow edge.
proc latest_partition {entries insertion} {
  set latest 0.0
  foreach entry $entries {
    set latest [expr {max($latest, [partition_arrival [lindex $entry 1]] + $insertion)}]
  }
  return $latest
}
set step_limit 40
set step_delay 0.0
for {set step 0} {$step < $step_limit} {incr step} {
  set own_mean [mean_arrival $own_sinks]
  set latest [latest_partition $partition_pins $partition_insertion]
  set gap [expr {$latest - $own_mean}]
  puts [format "Clock: top sinks at %.1f ps, latest partition flops at %.1f ps" $own_mean $latest]
  if {$gap < $balance_tolerance || ($step > 0 && $gap < $step_delay / 2)} {
    break
  }
  set root_net [get_nets -of_objects [get_pins $own_root/Y]]
  lassign [[sta::sta_to_db_inst [get_cells $own_root]] getLocation] x y
  insert_buffer -buffer_cell $gate_buffer -net $root_net -location [list [microns $x] [microns $y]] \
    -buffer_name clk_own_delay_$step -net_name clk_own_delay_$step
  estimate_parasitics -placement
  set step_delay [expr {[mean_arrival $own_sinks] - $own_mean}]
}

# Delay each earlier partition's gate until its flops meet the top's sinks
foreach entry $partition_pins {
  lassign $entry gate partition
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set step_delay 0.0
  for {set step 0} {$step < $step_limit} {incr step} {
    set own_mean [mean_arrival $own_sinks]
    set flops [expr {[partition_arrival $partition] + $partition_insertion}]
    set gap [expr {$own_mean - $flops}]
    puts [format "Clock: %s flops at %.1f ps, top sinks at %.1f ps" $partition $flops $own_mean]
    if {$gap < $balance_tolerance || ($step > 0 && $gap < $step_delay / 2)} {
      break
    }
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    set name [string map {. _ / _ [ _ ] _} [get_full_name $gate]]_delay_$step
    insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [microns $x] [expr {[microns $y] - 1.0}]] -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set step_delay [expr {[partition_arrival $partition] + $partition_insertion - $flops}]
    puts [format "Clock: %s delayed by %.1f ps" $name $step_delay]
  }
}
