# Hold buffer census

foreach name {HOLD_BLOCK HOLD_DB HOLD_PARASITICS HOLD_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL hold_buffers: $name is not set"
    exit 1
  }
}
set block $::env(HOLD_BLOCK)
set db_file $::env(HOLD_DB)
set parasitics $::env(HOLD_PARASITICS)
set out_file $::env(HOLD_OUT)
set pin_file [expr {[info exists ::env(HOLD_PINS)] ? $::env(HOLD_PINS) : ""}]
set corner FF

set ::env(BLOCK) $block
source flow/lib/common.tcl

set start [clock seconds]
proc progress {text} {
  puts [format "%5d s  %s" [expr {[clock seconds] - $::start}] $text]
  flush stdout
}

proc stop {text} {
  puts "FAIL hold_buffers $::block: $text"
  exit 1
}

# Read the layout and its parasitics at FF
if {![file exists $db_file]} {
  stop "$db_file does not exist"
}
read_db $db_file
if {[info exists ::env(HOLD_CASE)] && $::env(HOLD_CASE) ne ""} {
  puts "Applying $::env(HOLD_CASE)"
  source $::env(HOLD_CASE)
}

# Count the spares by the rule of the level's mix
# A cell named as a spare that fails the rule stops the census, since it can
# be neither counted as a spare nor left out as one.
source scripts/spares/spare_rule.tcl
if {[catch {spare_rule::read_mix $block} spare_mix]} {
  stop $spare_mix
}
set spare_kinds [spare_rule::kinds $spare_mix]
set spare_insts [dict create]
set spare_buffers 0
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[spare_rule::kind_of $spare_kinds [$inst getName] [$master getName]] ne ""} {
    dict set spare_insts [$inst getName] 1
    incr spare_buffers [regexp {^(BUF|HB)} [$master getName]]
    incr spare_flops [$master isSequential]
  } elseif {[set reason [spare_rule::misnamed $spare_kinds [$inst getName] [$master getName]]] ne ""} {
    stop $reason
  }
}
progress "[dict size $spare_insts] spare cells, $spare_buffers buffers and $spare_flops flops among them"

read_timing_views $corner
set_wire_parasitics
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  *.spef {
    if {![file exists $parasitics]} {
      stop "$parasitics does not exist"
    }
    read_spef $parasitics
  }
  default {
    stop "unknown parasitics $parasitics"
  }
}
progress "read $db_file with $parasitics"

# Name the unit of an instance
# Units are the first level of the RTL hierarchy; the block's own registers
# and the flow's cells without a hierarchical name count as the block's, and
# spares as a unit of their own.
proc unit_of {inst_name} {
  set name [string trimleft $inst_name \\]
  if {[dict exists $::spare_insts $name]} {
    return spares
  }
  if {[regexp {^(gen_edge)\[} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_]*(?:\[[0-9]+\])?)\.} $name -> unit]} {
    return [regsub {\[[0-9]+\]$} $unit {}]
  }
  return $::block
}

# Class of a load pin at the end of a hold buffer chain
proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      return ram_input
    }
    return partition_input
  }
  if {[$master isSequential]} {
    switch -- $pin {
      SI {return SI}
      D {return D}
      default {return flop_$pin}
    }
  }
  return gate_input
}

# Collect the hold buffers and their chains
set block_db [ord::get_db_block]
set hold_insts {}
foreach inst [$block_db getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_insts [$inst getName] $inst
  }
}
progress "[dict size $hold_insts] hold buffers"

proc is_hold {inst} {
  return [dict exists $::hold_insts [$inst getName]]
}

# End pins downstream of a hold buffer, through further hold buffers
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      lappend ends {*}[chain_ends [$iterm getInst]]
    } else {
      lappend ends [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list port $bterm]
  }
  return $ends
}

proc end_name {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc end_class {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return output_port
  }
  return [pin_class $object]
}

proc end_unit {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return port
  }
  return [unit_of [[$object getInst] getName]]
}

set out [open $out_file.tmp w]
puts $out [join [list spares [dict size $spare_insts] $spare_buffers $spare_flops] \t]
set end_pins {}
dict for {name inst} $hold_insts {
  set ends [chain_ends $inst]
  if {[llength $ends] == 0} {
    stop "hold buffer $name drives nothing"
  }
  set classes [lsort -unique [lmap end $ends {end_class $end}]]
  set units [lsort -unique [lmap end $ends {end_unit $end}]]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set head [expr {$driver eq "NULL" || ![is_hold [$driver getInst]]}]
  puts $out [join [list buffer $name [[$inst getMaster] getName] [join $classes ,] [join $units ,] $head] \t]
  foreach end $ends {
    dict set end_pins [end_name $end] [list [end_class $end] [end_unit $end]]
  }
}
progress "[dict size $end_pins] chain end pins"

# List the end pins for the census of an earlier stage
set pins_out [open $out_file.pins w]
dict for {pin_name info} $end_pins {
  puts $pins_out [join [concat [list $pin_name] $info] \t]
}
close $pins_out

# Add the pins that another stage's census named
if {$pin_file ne ""} {
  if {![file exists $pin_file]} {
    stop "$pin_file does not exist"
  }
  set in [open $pin_file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] pin class unit
    if {![dict exists $end_pins $pin]} {
      dict set end_pins $pin [list $class $unit]
    }
  }
  close $in
}

# Hold slack at each end pin in each mode
# The chain's delay is the early arrival at the end pin less that at the
# input of the chain's first buffer, so the slack less that delay estimates
# the slack without the chain. Slack at a gate input is the worst through it.
proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc clock_arrival {inst_name side} {
  set pin [get_pins -quiet "[string map {\\ {}} $inst_name]/CLK"]
  if {$pin eq ""} {
    return na
  }
  return [format %.2f [get_property $pin arrival_${side}_rise]]
}

proc chain_head {pin_name class} {
  set block [ord::get_db_block]
  if {$class eq "output_port"} {
    set net [[$block findBTerm $pin_name] getNet]
  } else {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      return {}
    }
    set net [$iterm getNet]
  }
  set head ""
  set chain {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
      break
    }
    set head [$driver getInst]
    lappend chain [$head getName]
    set net [[$head findITerm A] getNet]
  }
  set source ""
  set source_kind none
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source_inst [[$net getFirstOutput] getInst]
    set source [$source_inst getName]
    set source_master [$source_inst getMaster]
    if {[$source_master isBlock]} {
      set source_kind [expr {[string match fake* [$source_master getName]] ? "ram" : "partition"}]
    } elseif {[$source_master isSequential]} {
      set source_kind flop
    } elseif {[regexp {^input[0-9]+$} $source]} {
      set source_kind port
    } else {
      set source_kind gate
    }
  } elseif {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    set source_kind port
  }
  return [list $head $source $chain $source_kind]
}

proc pin_figures {pin_name class} {
  if {$class eq "output_port"} {
    set pin [get_ports -quiet $pin_name]
  } else {
    set pin [get_pins -quiet $pin_name]
  }
  if {$pin eq ""} {
    return {}
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6} {
    return untimed
  }
  lassign [chain_head $pin_name $class] head source chain source_kind
  set chain_delay 0.0
  if {$head ne ""} {
    set chain_delay [expr {[min_arrival $pin] - [min_arrival [get_pins [$head getName]/A]]}]
  }
  set launch na
  set capture na
  if {$class eq "SI" || $class eq "D"} {
    set capture [clock_arrival [file dirname $pin_name] max]
    if {$source ne ""} {
      set launch [clock_arrival $source max]
    }
  }
  return [list [format %.2f $slack] [format %.2f $chain_delay] $launch $capture $source_kind [join $chain ,]]
}

set modes [list func $sdc_files]
set mode_names {shift mbist}
foreach files $repair_mode_sdcs name $mode_names {
  lappend modes $name $files
}
set ::clock_tree_built 1
set first 1
foreach {mode files} $modes {
  if {$first} {
    set sdc_files $files
    if {[read_constraints] > 0} {
      stop "constraints of $mode match nothing: $::sdc_misses"
    }
    set first 0
  } else {
    use_constraints $files
  }
  set_propagated_clock [all_clocks]
  progress "timing $mode"
  set unmatched 0
  dict for {pin_name info} $end_pins {
    lassign $info class unit
    set figures [pin_figures $pin_name $class]
    if {$figures eq ""} {
      incr unmatched
      continue
    }
    puts $out [join [concat [list end $pin_name $class $unit $mode] $figures] \t]
  }
  if {$unmatched > 0} {
    puts $out [join [list unmatched $mode $unmatched] \t]
  }
}

close $out
file rename -force $out_file.tmp $out_file
progress "wrote $out_file"
