# Clock insertion and skew across the hierarchy

# Targets of the specification (floorplan and clocking)
# The trunk's budget is what the block's 595 ps leaves after the partition
# tree's 250 ps target, which the measured partition insertion (178 ps at SS)
# lies well inside.
set block_insertion_limit_ps 595
set trunk_limit_ps 345
set partition_insertion_limit_ps 350
set partition_skew_limit_ps 80
set block_skew_limit_ps 100
set port_offset_limit_ps 55

# Limits of reg_clk
# The specification gives reg_clk no targets of its own. Its sinks are held
# to the block's insertion and skew limits, and its port registers to 5% of
# its 4 ns period, the rule that gives clk its 55 ps.
set reg_clk_insertion_limit_ps 595
set reg_clk_skew_limit_ps 100
set reg_clk_port_offset_limit_ps 200

# Ports whose registers are held to the offset limit
set clk_ports {iqm_* fab_*}
set reg_clk_ports {reg_req reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*}

set ::env(TIMING_MODE) func
source scripts/timing/flat_design.tcl

proc pin_name {object} {
  return [get_full_name $object]
}

# Collect the flop and macro clock pins of a clock
# all_registers gives one clock pin of each macro, so the macros' other clock
# pins are added.
proc clock_sinks {clock} {
  set pins [all_registers -clock_pins -clock $clock]
  foreach macro $::flat_macros {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"] -filter "is_clock == 1"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Collect the rising-edge arrival at every sink of a clock
# An arrival is the latest one at the pin, with the mode's derates, counted
# from the edge at the clock's port. Insertion is therefore read late and
# skew is the spread of late arrivals. A sink that the rising edge does not
# reach is kept apart.
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    set time [get_property $pin arrival_max_rise]
    if {abs($time) < 1e20} {
      dict set arrivals [pin_name $pin] $time
    } else {
      lappend ::unclocked($clock) [pin_name $pin]
    }
  }
  return $arrivals
}

# Arrival at the first cells behind a clock port
# OpenSTA adds the delay of the port's driving cell on the way to them.
proc first_cells {port} {
  set source [get_ports $port]
  set loads [lsearch -all -inline -not -exact [get_fanout -from $source -flat -pin_levels 1] $source]
  return [lmap load $loads {get_property $load arrival_max_rise}]
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc extreme {arrivals side} {
  set best ""
  dict for {pin time} $arrivals {
    if {$best eq "" || ($side eq "max" ? $time > [lindex $best 1] : $time < [lindex $best 1])} {
      set best [list $pin $time]
    }
  }
  return $best
}

# Tell a buffer, inverter or clock gate
proc tree_cell {cell} {
  set ref [get_property $cell ref_name]
  if {![info exists ::tree_cell($ref)]} {
    set lib_cell [get_lib_cells -of_objects $cell]
    set ::tree_cell($ref) [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] ||
      [string match ICG* $ref]}]
  }
  return $::tree_cell($ref)
}

# Find the net of every sink of a clock and whether it is a branch net
# A branch net drives a buffer, inverter or clock gate. Its loads are read
# through the partition pins, so a top net that feeds a partition's clk pin
# counts the first cell inside, and a net inside a partition is named with
# the instance.
proc sink_nets {clock} {
  set nets {}
  foreach pin [clock_sinks $clock] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![info exists branch($name)]} {
      set branch($name) 0
      foreach load [sta::net_load_pins $net] {
        if {[tree_cell [get_cells -of_objects $load]]} {
          set branch($name) 1
          break
        }
      }
    }
    dict set nets [pin_name $pin] [list $name $branch($name)]
  }
  return $nets
}

proc check_branch_sinks {name label nets} {
  set branch [dict filter $nets script {pin entry} {lindex $entry 1}]
  set detail "[dict size $branch] of [dict size $nets] $label on a branch net"
  if {[dict size $branch]} {
    set first [lindex [dict keys $branch] 0]
    append detail ", first $first on [lindex [dict get $branch $first] 0]"
  }
  verdict $name [expr {[dict size $nets] > 0 && [dict size $branch] == 0}] $detail
  foreach pin [lrange [dict keys $branch] 0 4] {
    puts "  $pin on [lindex [dict get $branch $pin] 0]"
  }
}

proc check_limit {name value limit label} {
  figure $name [format %.1f $value] $limit $label
  verdict $name [expr {$value <= $limit}] [format "%s %.1f ps, limit %s ps" $label $value $limit]
}

# Registers on paths from and to the given ports
proc port_registers {patterns clock} {
  set cells [concat \
    [get_fanout -from [get_ports -quiet $patterns -filter "direction == input"] \
      -flat -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [get_ports -quiet $patterns -filter "direction == output"] \
      -flat -startpoints_only -only_cells -trace_arcs enabled]]
  foreach cell $cells {
    set on_port([get_full_name $cell]) 1
  }
  set registers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[info exists on_port([get_full_name [get_cells -of_objects $pin]])]} {
      dict set registers [pin_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $registers
}

proc port_offset {registers} {
  set values [dict values $registers]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset 0.0
  foreach value $values {
    set offset [expr {max($offset, abs($value - $mean))}]
  }
  return [list $mean $offset]
}

note "An arrival is the late arrival of the rising edge at a flop or macro clock pin, counted from the edge at the clock's port with the derates of func, so it holds the delay of the BUFx2 that drives the port."
note "Insertion is the largest arrival, and skew is the largest less the smallest arrival in a group of sinks."
note "A partition's insertion counts from the first cell behind its clk pin, where its trunk ends."
note "Every flop and macro clock pin must hang on a leaf net of its tree, one that drives no buffer, inverter or clock gate."
note "Port registers are those on paths from and to [join $clk_ports {, }] (clk) and reg_ (reg_clk), each held to its group's mean."

# Time the clock network
progress "Timing the clock network"
worst_slack -max
set rows {}

# Measure clk from the block pin to every flop and macro
set clk_sinks [sink_arrivals clk]
set macro_pins 0
foreach macro $flat_macros {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro"]] {
    if {[dict exists $clk_sinks [pin_name $pin]]} {
      incr macro_pins
    }
  }
}
set unclocked(clk) [expr {[info exists unclocked(clk)] ? $unclocked(clk) : {}}]
verdict clk_sinks [expr {[dict size $clk_sinks] > 0 && $macro_pins > 0 && [llength $unclocked(clk)] == 0}] \
  "[dict size $clk_sinks] sinks with a rising edge, $macro_pins macro clock pins, [llength $unclocked(clk)] without"
foreach pin [lrange $unclocked(clk) 0 4] {
  puts "  $pin"
}
if {![dict size $clk_sinks]} {
  finish
}
lassign [extreme $clk_sinks max] latest_pin latest
lassign [extreme $clk_sinks min] earliest_pin earliest
figure clk_port_driver [format %.1f [tcl::mathfunc::max {*}[first_cells clk]]] - "clk at the first cell behind the port"
check_limit clk_insertion $latest $block_insertion_limit_ps "clk insertion"
check_limit clk_skew [spread $clk_sinks] $block_skew_limit_ps "clk skew across the block"
lappend rows "latest clk sink      [format %7.1f $latest]  $latest_pin" \
  "earliest clk sink    [format %7.1f $earliest]  $earliest_pin"

# Measure each partition from its clk pin
# Arrivals are read at cells, so the trunk ends at the first cell inside the
# partition and the partition's tree starts there. The short wire from the
# pin to that cell counts in the trunk.
foreach inst $partitions {
  set pin [get_pins $inst/clk]
  set loads [lsearch -all -inline -not -exact [get_fanout -from $pin -flat -pin_levels 1] $pin]
  set arrivals [lmap load $loads {get_property $load arrival_max_rise}]
  set trunk [tcl::mathfunc::max {*}$arrivals]
  set root [tcl::mathfunc::min {*}$arrivals]
  set sinks [dict filter $clk_sinks key $inst/*]
  set tree [dict map {name time} $sinks {expr {$time - $root}}]
  verdict ${inst}_sinks [expr {[dict size $sinks] > 0}] "[dict size $sinks] sinks"
  if {![dict size $sinks]} {
    continue
  }
  check_limit ${inst}_trunk $trunk $trunk_limit_ps "$inst trunk"
  check_limit ${inst}_insertion [tcl::mathfunc::max {*}[dict values $tree]] $partition_insertion_limit_ps \
    "$inst insertion from its clk pin"
  check_limit ${inst}_skew [spread $sinks] $partition_skew_limit_ps "$inst skew"
}

# Check that the clk sinks hang on leaf nets
progress "Finding clk sinks on branch nets"
set clk_nets [sink_nets clk]
set top_nets $clk_nets
foreach inst $partitions {
  set inst_nets [dict filter $clk_nets key $inst/*]
  check_branch_sinks ${inst}_branch_sinks "sinks in $inst" $inst_nets
  set top_nets [dict remove $top_nets {*}[dict keys $inst_nets]]
}
check_branch_sinks clk_branch_sinks "clk sinks at the top" $top_nets

# Measure the port registers of clk
set registers [port_registers $clk_ports clk]
verdict clk_port_registers [expr {[dict size $registers] > 0}] "[dict size $registers] port registers on [join $clk_ports {, }]"
if {[dict size $registers]} {
  lassign [port_offset $registers] mean offset
  progress "clk port registers arrive at [format %.1f $mean] ps on average"
  figure clk_port_spread [format %.1f [spread $registers]] - "clk port register spread"
  check_limit clk_port_offset $offset $port_offset_limit_ps "clk port registers from their mean"
}

# Measure reg_clk
set reg_sinks [sink_arrivals reg_clk]
set unclocked(reg_clk) [expr {[info exists unclocked(reg_clk)] ? $unclocked(reg_clk) : {}}]
verdict reg_clk_sinks [expr {[dict size $reg_sinks] > 0 && [llength $unclocked(reg_clk)] == 0}] \
  "[dict size $reg_sinks] sinks with a rising edge, [llength $unclocked(reg_clk)] without"
if {[dict size $reg_sinks]} {
  lassign [extreme $reg_sinks max] latest_pin latest
  figure reg_clk_port_driver [format %.1f [tcl::mathfunc::max {*}[first_cells reg_clk]]] - "reg_clk at the first cell behind the port"
  check_limit reg_clk_insertion $latest $reg_clk_insertion_limit_ps "reg_clk insertion"
  check_limit reg_clk_skew [spread $reg_sinks] $reg_clk_skew_limit_ps "reg_clk skew"
  lappend rows "latest reg_clk sink  [format %7.1f $latest]  $latest_pin"
}

# Check that the reg_clk sinks hang on leaf nets
check_branch_sinks reg_clk_branch_sinks "reg_clk sinks" [sink_nets reg_clk]

# Measure the port registers of reg_clk
set registers [port_registers $reg_clk_ports reg_clk]
verdict reg_clk_port_registers [expr {[dict size $registers] > 0}] "[dict size $registers] port registers on reg_"
if {[dict size $registers]} {
  lassign [port_offset $registers] mean offset
  progress "reg_clk port registers arrive at [format %.1f $mean] ps on average"
  figure reg_clk_port_spread [format %.1f [spread $registers]] - "reg_clk port register spread"
  check_limit reg_clk_port_offset $offset $reg_clk_port_offset_limit_ps "reg_clk port registers from their mean"
}

# Write the corner's table
set out [open $out_dir/clocks.rpt w]
puts $out "Clock arrivals at $corner in $mode (ps)"
puts $out ""
puts $out [join $notes "\n"]
puts $out ""
puts $out [format "%-44s %9s %8s" figure value limit]
foreach item $figures {
  lassign $item name value limit label
  puts $out [format "%-44s %9s %8s" $label $value $limit]
}
puts $out ""
puts $out [join $rows "\n"]
close $out
puts [join $rows "\n"]

finish
