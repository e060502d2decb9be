# ECO stage on the routed database

source flow/lib/common.tcl
source flow/lib/floorplan_procs.tcl

load_stage 5_2_route {SS FF}
source $block_dir/eco.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics

set_dont_use $dont_use_cells
foreach vt $vts {
  if {$vt ni $repair_vts} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_$vt_suffix($vt)]
  }
}

# Extract the routed wires
# The kit has one set of extraction rules, so one SPEF serves SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/5_3_eco.before.spef
}
report_stage_timing 5_3_eco.before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_eco.before.checks.rpt

# Swap threshold flavours on the extracted wires
# A flavour swap keeps the cell's footprint and pins, so every wire stays as
# routed and the layout needs no routing again. Detailed routing on top of the
# routed partition after a repair that added buffers broke the connectivity of
# unchanged nets and stopped the router, so the stage keeps to swaps.
set swaps {}
foreach vt $setup_repair_vts {
  if {$vt ni $repair_vts} {
    lappend swaps $vt
  }
}
foreach vt $swaps {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_$vt_suffix($vt)]
}
set_dont_use $dont_use_cells
set functional $sdc_files

# Route globally, for the router's record of the nets
# Each swap marks the cell's nets in the global router, which fails without a
# global route.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
global_route -start_incremental

set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
foreach files $repair_mode_sdcs {
  puts "Repairing in the mode of $files"
  use_constraints $files
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
}
use_constraints $functional

# Slow the cells of the last hold misses
# A cell on a path that misses hold, its launching flop included, is swapped
# to a slower flavour of hold_swap_vts while its setup slack keeps 20 ps over
# the setup margin, one cell a path in each pass. Clock gates and clock
# buffers are left alone. The swap keeps every wire, as those for setup do.
# On the top's routed cell buffer inputs the two gates of a path gave 9 of
# the 12 ps missing, so the launching flop may take the rest.
# A path end holds pointers into the search's path storage, which a swap or
# a query that updates timing (a pin's setup slack) frees: reading a path end
# after either stopped the top's ECO, once with a segmentation fault and once
# with an assertion in Path::prevArc. Each pass therefore copies every path's
# output pins (netlist objects, which only a swap changes) before it asks for
# any slack, and makes its swaps only once it has chosen them all.
proc swap_hold_paths {flavours margin setup_margin} {
  set swapped 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    set paths {}
    foreach path_end $ends {
      set outputs {}
      foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      lappend paths $outputs
    }
    set ends {}
    set chosen [dict create]
    foreach outputs $paths {
      foreach pin $outputs {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match *clkbuf* [get_full_name $cell]]} {
          continue
        }
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
          continue
        }
        if {[get_property $pin slack_max] < $setup_margin + 20.0} {
          continue
        }
        set slower {}
        foreach vt $flavours {
          set slower [get_lib_cells -quiet */${base}_ASAP7_75t_$::vt_suffix($vt)]
          if {$slower ne ""} {
            break
          }
        }
        if {$slower eq ""} {
          continue
        }
        dict set chosen [get_full_name $cell] [get_name [lindex $slower 0]]
        break
      }
    }
    dict for {name lib_cell} $chosen {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$lib_cell] 0]
      incr swapped
    }
    puts "ECO: hold pass $pass, [dict size $chosen] cells swapped, $swapped so far"
    if {[dict size $chosen] == 0} {
      break
    }
  }
}
if {[info exists hold_swap_vts]} {
  foreach vt $hold_swap_vts {
    unset_dont_use [get_lib_cells */*_ASAP7_75t_$vt_suffix($vt)]
  }
  swap_hold_paths $hold_swap_vts $eco_hold_margin $eco_setup_margin
  foreach files $repair_mode_sdcs {
    use_constraints $files
    swap_hold_paths $hold_swap_vts $eco_hold_margin $eco_setup_margin
  }
  use_constraints $functional
}

# Collect the swaps
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "ECO: the repair added $name, which has no wires"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $before {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $after {}]} {
      error "ECO: $name changed from $before to $after, not only in flavour"
    }
    lappend swaps [list $name $after]
    puts "ECO: $name from $before to $after"
  }
}
puts "ECO: [llength $swaps] cells to swap to another flavour"
report_stage_timing 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_3_eco.checks.rpt

# Apply the swaps to a fresh copy of the routed database
# The resizer's session drops the wires of some nets that it tried, so its
# database is not written. The swaps go into the routed database as read,
# where a swap keeps every wire, and every net must keep its wires.
proc wired_nets {block} {
  set wired {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend wired [$net getName]
    }
  }
  return [lsort $wired]
}
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/5_2_route.odb
set routed_block [[$routed getChip] getBlock]
set wired_before [wired_nets $routed_block]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
}
if {[wired_nets $routed_block] ne $wired_before} {
  error "ECO: the swaps changed which nets have wires"
}
puts "ECO: [llength $swaps] swaps applied, [llength $wired_before] nets keep their wires"
odb::write_db $routed $build_dir/5_3_eco.odb.tmp
file rename -force $build_dir/5_3_eco.odb.tmp $build_dir/5_3_eco.odb
puts "Wrote $build_dir/5_3_eco.odb"
file delete $build_dir/5_3_eco.before.spef
