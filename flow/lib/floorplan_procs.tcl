# Floorplan helpers

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a length up to a whole number of steps
proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Instances whose master matches a name pattern, sorted by instance name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Port names matching each pattern in turn, bits in ascending order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    set keyed {}
    foreach name $group {
      set index 0
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      lappend keyed [list $name $index]
    }
    foreach item [lsort -integer -index 1 $keyed] {
      lappend names [lindex $item 0]
    }
  }
  return $names
}

# Nearest track of a vertical layer to x (microns)
proc snap_to_track {layer_name x} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [microns [lindex [$grid getGridPatternX 0] 0]]
  set step [microns [lindex [$grid getGridPatternX 0] 2]]
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}

# Place pins along the south edge from x_start eastwards, alternating layers
proc place_south_pins {names x_start pitch layers} {
  set x $x_start
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    place_pin -pin_name $name -layer $layer \
      -location [list [snap_to_track $layer $x] 0.108] \
      -pin_size [list [microns $width] 0.216] -force_to_die_boundary -placed_status
    set x [expr {$x + $pitch}]
    incr i
  }
  return $x
}

# Count a macro's inputs that carry logic, leaving out clocks and tied pins
proc macro_logic_inputs {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match *clk* [$mterm getName]]} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      incr count
    }
  }
  return $count
}
