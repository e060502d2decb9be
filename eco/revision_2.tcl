# Revision 2 metal-only ECO

source flow/lib/common.tcl
package require json

set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/sutlej_crg"}]
read_db $base_dir/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a register by its RTL name
# Flops keep the RTL register's name with the mapper's suffix, such as
# u_reg_ctrl.read_data[9]$_DFFE_PP_, so exactly one sequential instance
# must start with the name. The database escapes the brackets.
proc find_register {name} {
  set name [string map {[ {\[} ] {\]}} $name]
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {([string equal $inst_name $name] || [string first "$name\$" $inst_name] == 0) &&
        [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input is on its cluster's tie net and every
# output is open
proc spare_free {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ![string match ${cluster}_*_qn [$net getName]]} {
        return 0
      }
    } elseif {[$mterm getName] in {D A A1 A2 B B1 B2 C D1 D2}} {
      if {$net eq "NULL" || ![string match ${cluster}_tie_* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free spare of a master to a point
proc nearest_spare {master_name point taken} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master_name || [dict exists $taken [$inst getName]]} {
      continue
    }
    if {![spare_free $inst]} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $master_name is left"
  }
  return [list $best $best_distance]
}

# Collect the spares
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
    lappend spares $inst
  }
}
puts "ECO: [llength $spares] spare cells in the base"

# Bind the patch logic's ports to the base
# Inputs take a register's QN net or the net on a changed register's D pin.
# Outputs go to the changed registers' D pins.
set read_data {}
foreach bit {0 1 9} {
  dict set read_data $bit [find_register u_reg_ctrl.read_data\[$bit\]]
}
set sources [dict create \
  state_0_qn [pin_net [find_register u_reg_ctrl.state\[0\]] QN] \
  state_1_qn [pin_net [find_register u_reg_ctrl.state\[1\]] QN] \
  access_wr_qn [pin_net [find_register u_reg_ctrl.access_wr] QN] \
  access_wdata_9_qn [pin_net [find_register u_reg_ctrl.access_wdata\[9\]] QN] \
  core_rst_n_qn [pin_net [find_register u_rst_sync.q] QN]]
for {set bit 2} {$bit <= 15} {incr bit} {
  dict set sources access_addr_qn\[$bit\] [pin_net [find_register u_reg_ctrl.access_addr\[$bit\]] QN]
}
foreach bit {0 1} {
  dict set sources events_q_qn\[$bit\] [pin_net [find_register u_reg_ctrl.u_enq_dropped.events_q\[$bit\]] QN]
}
foreach bit {0 1 9} {
  dict set sources read_data_${bit}_old [pin_net [dict get $read_data $bit] D]
}

# Centre of the patch
set points {}
foreach bit {0 1 9} {
  lappend points [inst_centre [dict get $read_data $bit]]
}
foreach bit {0 1} {
  lappend points [inst_centre [find_register u_reg_ctrl.u_enq_dropped.events_q\[$bit\]]]
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
lassign [mean_point $points] cx cy
puts [format "ECO: patch centre at (%.2f, %.2f) um" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]

# Take the spare flop nearest the centre for DROP_SEEN
lassign [nearest_spare SDFHx1_ASAP7_75t_R [list $cx $cy] {}] drop_seen_flop distance
puts [format "ECO: DROP_SEEN in %s, %.1f um from the centre" [$drop_seen_flop getName] [expr {$distance / double($dbu)}]]
dict set sources drop_seen_qn [pin_net $drop_seen_flop QN]

# Read the mapped patch logic
set fh [open $build_dir/patch.json]
set module [dict get [json::json2dict [read $fh]] modules revision_2_logic]
close $fh
set bit_net [dict create]
set outputs {}
dict for {port info} [dict get $module ports] {
  set bits [dict get $info bits]
  set index 0
  if {[llength $bits] > 1} {
    set low [expr {$port eq "access_addr_qn" ? 2 : 0}]
  }
  foreach bit $bits {
    set name [expr {[llength $bits] > 1 ? "$port\[[expr {$low + $index}]\]" : $port}]
    incr index
    if {[dict get $info direction] eq "input"} {
      if {![dict exists $sources $name]} {
        error "ECO: patch input $name has no source"
      }
      dict set bit_net $bit [dict get $sources $name]
    } else {
      lappend outputs $name $bit
    }
  }
}

# Place each gate of the patch on a spare
# A gate's target is the mean of the base pins that it reads and the
# patch's centre. Gates with more such pins choose first.
set gates {}
dict for {cell info} [dict get $module cells] {
  set master_name [dict get $info type]
  set ends [list [list $cx $cy]]
  dict for {pin bits} [dict get $info connections] {
    foreach bit $bits {
      if {$bit in {0 1 x z}} {
        error "ECO: the patch ties $cell/$pin to $bit"
      }
      if {[dict exists $bit_net $bit]} {
        foreach iterm [[dict get $bit_net $bit] getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend ends [inst_centre [$iterm getInst]]
          }
        }
      }
    }
  }
  lappend gates [list $cell $master_name [llength $ends] [mean_point $ends] [dict get $info connections]]
}
set gates [lsort -integer -decreasing -index 2 $gates]
set taken [dict create [$drop_seen_flop getName] 1]
set placed {}
foreach gate $gates {
  lassign $gate cell master_name count target connections
  lassign [nearest_spare $master_name $target $taken] spare distance
  dict set taken [$spare getName] 1
  lappend placed [list $spare $connections]
  puts [format "ECO: %s as %s, %.1f um from its target" $master_name [$spare getName] [expr {$distance / double($dbu)}]]
}

# Record the nets that the patch touches
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Make a net for each bit that a gate drives
set serial 0
foreach entry $placed {
  lassign $entry spare connections
  dict for {pin bits} $connections {
    set mterm [[$spare getMaster] findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      set bit [lindex $bits 0]
      if {[dict exists $bit_net $bit]} {
        error "ECO: bit $bit has two drivers"
      }
      set net [odb::dbNet_create $block eco_r2_n$serial]
      incr serial
      dict set bit_net $bit $net
    }
  }
}

# Rewire the spares
# An input leaves its tie net for the patch's net, and an output drives its
# new net. A spare's dont_touch is lifted for the change and set again.
foreach entry $placed {
  lassign $entry spare connections
  $spare setDoNotTouch 0
  dict for {pin bits} $connections {
    set iterm [$spare findITerm $pin]
    set net [dict get $bit_net [lindex $bits 0]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  $spare setDoNotTouch 1
}

# Move the changed registers' D pins to the patch's outputs
set targets [dict create \
  read_data_0_new [[dict get $read_data 0] findITerm D] \
  read_data_1_new [[dict get $read_data 1] findITerm D] \
  read_data_9_new [[dict get $read_data 9] findITerm D] \
  drop_seen_next [$drop_seen_flop findITerm D]]
foreach {name bit} $outputs {
  set iterm [dict get $targets $name]
  set net [dict get $bit_net $bit]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  puts "ECO: [[$iterm getInst] getName]/D from [$old getName] to [$net getName]"
}
foreach net [dict values $bit_net] {
  touch $net
}
puts "ECO: [llength $placed] spare gates and one spare flop rewired, [dict size $touched] nets touched"

# Hand the touched nets to the routing session
# Their wires are destroyed, since their pins changed. The rewired database
# and its DEF go to eco/route.tcl, which routes the touched nets alone in a
# scratch session and holds every other net as fixed wiring; its wires then
# join this database in eco/apply_wires.py, and eco/finish.tcl writes the
# ECO top's final files.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set fh [open $build_dir/eco_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $fh $name
}
close $fh
set fh [open $build_dir/eco_spares.txt w]
foreach entry $placed {
  puts $fh [[lindex $entry 0] getName]
}
puts $fh [$drop_seen_flop getName]
close $fh
write_db $build_dir/eco_rewired.odb
write_def $build_dir/eco_rewired.def
puts "ECO: wrote $build_dir/eco_rewired.odb, its DEF and the [dict size $touched] touched nets"
