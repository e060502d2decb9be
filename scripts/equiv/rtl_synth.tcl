# RTL against synthesized netlist

yosys -import

set block $::env(EQUIV_BLOCK)
set block_dir flow/$block
set netlist [expr {[info exists ::env(EQUIV_NETLIST)] ? $::env(EQUIV_NETLIST) : "build/$block/1_synth.v"}]
set out_dir [expr {[info exists ::env(EQUIV_DIR)] ? $::env(EQUIV_DIR) : "build/checks/rtl_synth"}]
file mkdir $out_dir
file delete $out_dir/result.txt
set start [clock seconds]

proc progress {message} {
  puts [format "rtl_synth: %5d s  %s" [expr {[clock seconds] - $::start}] $message]
}

# Print the verdict line and leave
proc finish {verdict details} {
  set line "rtl_synth: $verdict, $details"
  puts $line
  set fh [open $::out_dir/result.txt w]
  puts $fh $line
  close $fh
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Run Yosys commands, failing the check on any error
proc run {label commands} {
  if {[catch {uplevel 1 $commands} message]} {
    finish FAIL "$label stopped: $message"
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    finish FAIL "missing file $path"
  }
}

run "setup" {
  source flow/lib/platform.tcl
  source $block_dir/setup.tcl
}
set cell_libs [cell_libs SS $vts]
set macro_views [corner_views $macro_libs SS]
foreach path [concat $rtl_files $cell_libs $macro_views [list $netlist]] {
  require_file $path
}
set inputs [open $out_dir/files.txt w]
puts $inputs "netlist $netlist"
foreach path [concat $rtl_files $cell_libs $macro_views] {
  puts $inputs "input $path"
}
close $inputs

# Read the RTL as synthesis does
progress "reading the RTL of $design"
run "RTL reading" {
  foreach lib [concat $cell_libs $macro_views] {
    read_liberty -lib $lib
  }
  set params {}
  if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach param $::env(SYNTH_PARAMS) {
      lappend params -G $param
    }
  }
  read_slang --top $design {*}$params {*}$rtl_files
  hierarchy -check -top $design
  yosys proc
  memory_collect
  memory_map
}

# Repeat the word-level steps of synthesis
progress "word-level steps of synthesis"
run "word-level synthesis" {
  if {[info exists keep_register_wires]} {
    synth -top $design -flatten -nofsm -nordff -run :coarse
    yosys proc
    foreach pattern $keep_register_wires {
      setattr -set keep 1 w:$pattern %ci1:+\[Q\] t:\$*dff* %i
    }
    synth -top $design -flatten -nofsm -nordff -run coarse:fine
  } else {
    synth -top $design -flatten -nofsm -nordff -run :fine
  }
  chformal -remove
  delete t:\$print
  synth -top $design -noabc -extra-map +/choices/kogge-stone.v -run fine:check
  splitnets
  yosys rename -wire t:*DFF*
  opt_clean -purge
  if {[info exists keep_register_wires]} {
    setattr -unset keep
  }
  tee -q -o $out_dir/gold.stat stat

  # Turn enables and synchronous resets into logic ahead of plain flops
  dffunmap
  write_rtlil $out_dir/gold.il
}

# Read the netlist with the cells' functions
# The SEQ files hold clock gates without a function, which are skipped. A
# netlist instance of a skipped cell then has no model and fails hierarchy.
progress "reading the netlist $netlist"
run "netlist reading" {
  design -reset
  foreach lib $macro_views {
    read_liberty -lib $lib
  }
  foreach lib $cell_libs {
    if {[string match *_SEQ_* $lib]} {
      read_liberty -ignore_miss_func $lib
    } else {
      read_liberty $lib
    }
  }
  tee -q -o $out_dir/netlist_read.log read_verilog -noautowire $netlist
  hierarchy -check -top $design
  select -write $out_dir/state_cells.txt t:\$_DFF* t:\$_SDFF* t:\$_DLATCH* t:\$_SR_* t:\$_ALDFF*
  select -write $out_dir/falling_cells.txt t:\$_DFF_N* t:\$_DFFE_N* t:\$_DFFSR_N* t:\$_DLATCH_N*
  write_rtlil $out_dir/gate.il
}
set fh [open $out_dir/netlist_read.log]
set warnings [regexp -all -line {^Warning.*$} [read $fh]]
close $fh
if {$warnings > 0} {
  finish FAIL "$warnings warnings while reading $netlist (see $out_dir/netlist_read.log)"
}

# Sequential kit cells, from the cells' functional models
set fh [open $out_dir/state_cells.txt]
set state_types {}
foreach line [split [string trim [read $fh]] "\n"] {
  lappend state_types "\\[lindex [split $line /] 0]"
}
close $fh
set state_types [lsort -unique $state_types]
set fh [open $out_dir/falling_cells.txt]
set falling_types {}
foreach line [split [string trim [read $fh]] "\n"] {
  if {$line ne ""} {
    lappend falling_types "\\[lindex [split $line /] 0]"
  }
}
close $fh
progress "[llength $state_types] sequential cell types in the functional models"

# Parse the modules' ports and the top's cells of an RTLIL file
# Returns the lines of the top and fills ports(module) with
# {name direction width} and cells with {type name {port signal ...}
# {port line-index ...} first-line last-line}. The first line of a cell
# includes the attributes above it.
proc parse_rtlil {path top ports_var cells_var} {
  upvar 1 $ports_var ports $cells_var cells
  set cells {}
  set top_lines {}
  set module ""
  set fh [open $path]
  while {[gets $fh line] >= 0} {
    if {[regexp {^module (\S+)$} $line -> module]} {
      set ports($module) {}
    } elseif {$line eq "end"} {
      if {$module eq $top} {
        lappend top_lines $line
      }
      set module ""
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^  wire (.*) (\S+)$} $line -> options name]} {
      set width 1
      regexp {width (\d+)} $options -> width
      foreach direction {input output inout} {
        if {[lsearch -exact $options $direction] >= 0} {
          lappend ports($module) [list $name $direction $width]
        }
      }
    }
    if {$module ne $top} {
      continue
    }
    lappend top_lines $line
    set index [expr {[llength $top_lines] - 1}]
    if {[regexp {^  attribute } $line]} {
      if {![info exists attribute_start]} {
        set attribute_start $index
      }
      continue
    }
    if {[regexp {^  cell (\S+) (\S+)$} $line -> type name]} {
      set current [list $type $name]
      set connections {}
      set indexes {}
      set first [expr {[info exists attribute_start] ? $attribute_start : $index}]
    } elseif {[regexp {^    connect (\S+) (.*)$} $line -> port signal]} {
      lappend connections $port $signal
      lappend indexes $port $index
    } elseif {$line eq "  end" && [info exists current]} {
      lappend cells [concat $current [list $connections $indexes $first $index]]
      unset current
    }
    unset -nocomplain attribute_start
  }
  close $fh
  return $top_lines
}

# Cut the design at a register
# The flop drives the output register_next.NAME, which the flop's next
# state reaches once the flops are made transparent. Its readers read the
# input register_q.NAME instead. An inverting flop's output passes two
# inverters, so both designs compare the stored bit.
proc cut_register {name signal inverted} {
  set next "\\register_next.$name"
  set current "\\register_q.$name"
  set lines [list "  wire output [incr ::port_index] $next" "  wire input [incr ::port_index] $current"]
  if {!$inverted} {
    return [concat $lines [list "  connect $signal $current"]]
  }
  set output "\\register_qn.$name"
  return [concat $lines [list "  wire $output" \
    "  cell \$_NOT_ \$cut\$[incr ::port_index]" "    connect \\A $output" "    connect \\Y $next" "  end" \
    "  cell \$_NOT_ \$cut\$[incr ::port_index]" "    connect \\A $current" "    connect \\Y $signal" "  end"]]
}

# Cut the design at a macro
# Each input pin becomes an output macro_input.INSTANCE.PIN and each output
# pin an input macro_output.INSTANCE.PIN. The macro itself is removed.
proc cut_macro {name type connections} {
  set lines {}
  set instance [string range $name 1 end]
  foreach port $::ports($type) {
    lassign $port pin direction width
    set wire "\\macro_$direction.$instance.[string range $pin 1 end]"
    if {$direction eq "inout"} {
      lappend ::unsupported "$name (inout pin $pin)"
      continue
    }
    if {![dict exists $connections $pin]} {
      if {$direction eq "output"} {
        lappend lines "  wire width $width input [incr ::port_index] $wire"
        incr ::macro_output_bits $width
      }
      continue
    }
    set signal [dict get $connections $pin]
    if {$direction eq "input"} {
      lappend lines "  wire width $width output [incr ::port_index] $wire" "  connect $wire $signal"
      incr ::macro_input_bits $width
    } elseif {[string first ' $signal] >= 0} {
      lappend ::unsupported "$name (output pin $pin on $signal)"
    } else {
      lappend lines "  wire width $width input [incr ::port_index] $wire" "  connect $signal $wire"
      incr ::macro_output_bits $width
    }
  }
  return $lines
}

# Write the module with its cut lines under a new name
# Wires go ahead of the module's own lines, which may read them. Lines
# listed in dropped are left out.
proc write_cut {path top_lines new_name extra_lines dropped} {
  set fh [open $path w]
  puts $fh "module \\$new_name"
  foreach line $extra_lines {
    if {[regexp {^  wire } $line]} {
      puts $fh $line
    }
  }
  set last [expr {[llength $top_lines] - 2}]
  for {set index 1} {$index <= $last} {incr index} {
    if {![dict exists $dropped $index]} {
      puts $fh [lindex $top_lines $index]
    }
  }
  foreach line $extra_lines {
    if {![regexp {^  wire } $line]} {
      puts $fh $line
    }
  }
  puts $fh "end"
  close $fh
}

# Ports that a cut module will have, as name direction width
proc cut_ports {design_ports extra_lines} {
  set result {}
  foreach port $design_ports {
    lappend result [join $port " "]
  }
  foreach line $extra_lines {
    if {[regexp {^  wire (.*) (\S+)$} $line -> options name] && [regexp {(input|output) \d+} $options -> direction]} {
      set width 1
      regexp {width (\d+)} $options -> width
      lappend result "$name $direction $width"
    }
  }
  return [lsort $result]
}

set macro_types [lmap name $macro_names {string cat "\\" $name}]
set gold_flop_pattern {^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)_}
set port_index 1000000
set unsupported {}

# Registers and macros of the RTL
progress "cutting the RTL at its registers and macros"
set gold_lines [parse_rtlil $out_dir/gold.il "\\$design" ports gold_cells]
set gold_extra {}
set gold_dropped [dict create]
set gold_registers [dict create]
set gold_macros [dict create]
set macro_input_bits 0
set macro_output_bits 0
foreach cell $gold_cells {
  lassign $cell type name connections indexes first last
  if {[regexp $gold_flop_pattern $type]} {
    if {![dict exists $connections \\Q]} {
      lappend unsupported "$name ($type without Q)"
      continue
    }
    set signal [dict get $connections \\Q]
    if {![regexp {^\\\S+( \[\d+\])?$} $signal]} {
      lappend unsupported "$name (Q on $signal)"
      continue
    }
    set register [string range $name 1 end]
    set former ""
    regexp {^(.*)(\$_[A-Z0-9_]+_)$} $register -> register former
    dict set gold_registers $register $former
    regexp {^\$_[A-Z]+_([PN])} $type -> edge
    set clock ""
    if {[dict exists $connections \\C]} {
      set clock [dict get $connections \\C]
    } elseif {[dict exists $connections \\E]} {
      set clock [dict get $connections \\E]
    }
    dict set gold_clocks $register [list $clock $edge]
    lset gold_lines [dict get $indexes \\Q] "    connect \\Q \\register_next.$register"
    lappend gold_extra {*}[cut_register $register $signal 0]
  } elseif {[lsearch -exact $macro_types $type] >= 0} {
    dict set gold_macros $name $type
    lappend gold_extra {*}[cut_macro $name $type $connections]
    for {set index $first} {$index <= $last} {incr index} {
      dict set gold_dropped $index 1
    }
  } elseif {[regexp {^\$(dff|dffe|sdff|sdffe|sdffce|adff|adffe|aldff|aldffe|dffsr|dffsre|dlatch|adlatch|dlatchsr|sr|mem|mem_v2|memrd|memwr|fsm)} $type]} {
    lappend unsupported "$name ($type)"
  }
}
set gold_macro_bits $macro_input_bits
set gold_macro_outputs $macro_output_bits
write_cut $out_dir/gold_cut.il $gold_lines gold $gold_extra $gold_dropped
set gold_ports [cut_ports $ports(\\$design) $gold_extra]

# Registers and macros of the netlist
# Synthesis names each flop after its register and the type that the flop
# had before mapping, as in name$_SDFF_PN0_.
progress "cutting the netlist at its flops and macros"
set gate_lines [parse_rtlil $out_dir/gate.il "\\$design" ports gate_cells]
set gate_extra {}
set gate_dropped [dict create]
set gate_registers [dict create]
set gate_macros [dict create]
set duplicates {}
set macro_input_bits 0
set macro_output_bits 0
foreach cell $gate_cells {
  lassign $cell type name connections indexes first last
  if {[lsearch -exact $state_types $type] >= 0} {
    set register [string range $name 1 end]
    set former ""
    regexp {^(.*)(\$_[A-Z0-9_]+_)$} $register -> register former
    if {[dict exists $connections \\Q]} {
      set pin \\Q
      set inverted 0
    } elseif {[dict exists $connections \\QN]} {
      set pin \\QN
      set inverted 1
    } else {
      lappend unsupported "$name ($type without Q or QN)"
      continue
    }
    set signal [dict get $connections $pin]
    if {![regexp {^\\\S+( \[\d+\])?$} $signal]} {
      lappend unsupported "$name ($pin on $signal)"
      continue
    }
    if {[dict exists $gate_registers $register]} {
      lappend duplicates $register
      continue
    }
    dict set gate_registers $register $former
    set clock ""
    foreach clock_pin {\\CLK \\C \\CK} {
      if {[dict exists $connections $clock_pin]} {
        set clock [dict get $connections $clock_pin]
        break
      }
    }
    set edge [expr {[lsearch -exact $falling_types $type] >= 0 ? "N" : "P"}]
    dict set gate_clocks $register [list $clock $edge]
    set target [expr {$inverted ? "\\register_qn.$register" : "\\register_next.$register"}]
    lset gate_lines [dict get $indexes $pin] "    connect $pin $target"
    lappend gate_extra {*}[cut_register $register $signal $inverted]
  } elseif {[lsearch -exact $macro_types $type] >= 0} {
    dict set gate_macros $name $type
    lappend gate_extra {*}[cut_macro $name $type $connections]
    for {set index $first} {$index <= $last} {incr index} {
      dict set gate_dropped $index 1
    }
  }
}
write_cut $out_dir/gate_cut.il $gate_lines gate $gate_extra $gate_dropped
set gate_ports [cut_ports $ports(\\$design) $gate_extra]

# Match registers and macros by name
set matched 0
set unmatched_list {}
dict for {register former} $gold_registers {
  if {[dict exists $gate_registers $register]} {
    incr matched
    if {[dict get $gold_clocks $register] ne [dict get $gate_clocks $register]} {
      lappend unmatched_list "clock differs: $register [dict get $gold_clocks $register] in the RTL, [dict get $gate_clocks $register] in the netlist"
    }
  } else {
    lappend unmatched_list "register only in the RTL: $register$former"
  }
}
dict for {register former} $gate_registers {
  if {![dict exists $gold_registers $register]} {
    lappend unmatched_list "flop only in the netlist: $register$former"
  }
}
dict for {name type} $gold_macros {
  if {![dict exists $gate_macros $name] || [dict get $gate_macros $name] ne $type} {
    lappend unmatched_list "macro only in the RTL: $name ($type)"
  }
}
dict for {name type} $gate_macros {
  if {![dict exists $gold_macros $name]} {
    lappend unmatched_list "macro only in the netlist: $name ($type)"
  }
}
foreach register $duplicates {
  lappend unmatched_list "register held by more than one flop: $register"
}
foreach item $unsupported {
  lappend unmatched_list "state element not compared: $item"
}

# Compare the ports of the two cut designs
# Unmatched registers or macros would show here once more, so the ports are
# compared only when the names agree.
if {[llength $unmatched_list] == 0} {
  foreach port $gold_ports {
    if {[lsearch -exact -sorted $gate_ports $port] < 0} {
      lappend unmatched_list "port only in the cut RTL: $port"
    }
  }
  foreach port $gate_ports {
    if {[lsearch -exact -sorted $gold_ports $port] < 0} {
      lappend unmatched_list "port only in the cut netlist: $port"
    }
  }
}
set fh [open $out_dir/unmatched.txt w]
foreach item $unmatched_list {
  puts $fh $item
}
close $fh
set unmatched [llength $unmatched_list]
set output_bits 0
foreach port $ports(\\$design) {
  lassign $port name direction width
  if {$direction ne "input"} {
    incr output_bits $width
  }
}
set expected_points [expr {$matched + $gold_macro_bits + $output_bits}]
progress "registers: [dict size $gold_registers] in the RTL, [dict size $gate_registers] in the netlist, $matched matched"
progress "macros: [dict size $gold_macros] in the RTL, [dict size $gate_macros] in the netlist, $gold_macro_bits input bits, $gold_macro_outputs output bits"
progress "unmatched: $unmatched (listed in $out_dir/unmatched.txt)"
set figures "$matched registers, [dict size $gold_macros] macros with $gold_macro_bits input bits, $output_bits output bits"
if {$unmatched > 0} {
  foreach item [lrange $unmatched_list 0 19] {
    puts "rtl_synth: unmatched $item"
  }
  finish FAIL "$unmatched unmatched, no proof run ($figures, [expr {[clock seconds] - $start}] s)"
}

# Build the combinational miter
# Both designs are cut at the same named points, and every flop left passes
# its input straight through, so each output of a cut design is a register's
# next state, a macro input or a design output.
progress "building the miter of $expected_points points"
set transparent $out_dir/transparent_flops.v
set fh [open $transparent w]
puts $fh "module \\\$_DFF_P_ (input D, input C, output Q);\n  assign Q = D;\nendmodule"
puts $fh "module \\\$_DFF_N_ (input D, input C, output Q);\n  assign Q = D;\nendmodule"
close $fh
set logic_types {$_AND_ $_OR_ $_XOR_ $_NAND_ $_NOR_ $_XNOR_ $_ANDNOT_ $_ORNOT_ $_MUX_ $_NMUX_ $_NOT_ $_BUF_ $_AOI3_ $_OAI3_ $_AOI4_ $_OAI4_}
run "miter" {
  design -reset
  foreach lib $cell_libs {
    if {[string match *_SEQ_* $lib]} {
      read_liberty -ignore_miss_func $lib
    } else {
      read_liberty $lib
    }
  }
  read_rtlil $out_dir/gold_cut.il
  read_rtlil $out_dir/gate_cut.il
  hierarchy -check
  flatten -noscopeinfo gold gate
  tee -q -o $out_dir/gate_check.log check -assert gate
  dffunmap gold gate
  techmap -map $transparent gold gate
  select -write $out_dir/other_cells.txt gold/t:* gate/t:* %u {*}[concat {*}[lmap type $logic_types {list t:$type %d}]]
}
set fh [open $out_dir/other_cells.txt]
set other_cells [string trim [read $fh]]
close $fh
if {$other_cells ne ""} {
  set lines [split $other_cells "\n"]
  finish FAIL "[llength $lines] cells other than logic left in the cut designs, first [lindex $lines 0] (see $out_dir/other_cells.txt)"
}

# Count the compared points by kind
run "miter" {
  splitnets -ports gold gate
  yosys select -write $out_dir/points.txt gold/o:*
}
set fh [open $out_dir/points.txt]
set points {}
foreach line [split [string trim [read $fh]] "\n"] {
  lappend points [string range $line [string length gold/] end]
}
close $fh
set register_points [llength [lsearch -all -glob $points register_next.*]]
set macro_points [llength [lsearch -all -glob $points macro_input.*]]
set output_points [expr {[llength $points] - $register_points - $macro_points}]
set total_points [llength $points]
progress "points: $total_points ($register_points register, $macro_points macro input, $output_points output)"
if {$register_points != $matched || $macro_points != $gold_macro_bits || $output_points != $output_bits} {
  finish FAIL "the cut RTL holds $register_points register, $macro_points macro input and $output_points output points for $figures"
}

# Write the miter as an AIG
# Each point becomes a pair of outputs, gold then gate. Undefined bits of the
# RTL become free inputs, which can only make the proof fail. Dangling wires
# are purged first, so that only undefined bits in the points' cones get a
# free driver.
run "miter" {
  miter -equiv -flatten -make_outputs gold gate miter
  hierarchy -top miter
  delete -port miter/trigger
  opt_clean miter
  techmap miter
  opt_clean -purge miter
  setundef -undriven -anyseq miter
  yosys select -write $out_dir/free_drivers.txt miter/t:\$anyseq
  aigmap miter
  opt_clean miter
  write_aiger -no-sort -map $out_dir/miter.map $out_dir/miter.aig
}
set fh [open $out_dir/free_drivers.txt]
set free_drivers [string trim [read $fh]]
close $fh
set free_drivers [expr {$free_drivers eq "" ? 0 : [llength [split $free_drivers "\n"]]}]

# Pair the outputs of the miter with the points
# write_aiger leaves constant outputs out of its map, so a point missing
# from the map must be constant in both designs.
require_file $out_dir/miter.map
set fh [open $out_dir/miter.map]
set map_lines [split [string trim [read $fh]] "\n"]
close $fh
set input_bits 0
set pair_names [dict create]
set pairing_errors {}
foreach line $map_lines {
  if {[regexp {^input \d+ \d+ \S+$} $line]} {
    incr input_bits
  } elseif {[regexp {^output (\d+) 0 (gold|gate)_(\S+)$} $line -> index side point]} {
    set pair [expr {$index / 2}]
    if {($side eq "gold") != ($index % 2 == 0)} {
      lappend pairing_errors $line
    } elseif {[dict exists $pair_names $pair] && [dict get $pair_names $pair] ne $point} {
      lappend pairing_errors $line
    } else {
      dict set pair_names $pair $point
    }
  } else {
    finish FAIL "line of $out_dir/miter.map not understood: $line"
  }
}
set mapped [lsort [dict values $pair_names]]
set sorted_points [lsort $points]
set constant_points {}
foreach point $sorted_points {
  if {[lsearch -exact -sorted $mapped $point] < 0} {
    lappend constant_points $point
  }
}
foreach point $mapped {
  if {[lsearch -exact -sorted $sorted_points $point] < 0} {
    lappend pairing_errors "output $point is no point"
  }
}
if {[llength $mapped] != [llength [lsort -unique $mapped]]} {
  lappend pairing_errors "a point is mapped to two output pairs"
}
set fh [open $out_dir/constant_points.txt w]
puts $fh [join $constant_points "\n"]
close $fh
progress "miter: $total_points points, [llength $constant_points] of them constant in both designs, $input_bits inputs, $free_drivers undefined drivers made free"
if {[llength $pairing_errors] > 0} {
  finish FAIL "[llength $pairing_errors] outputs of the miter not paired gold with gate, first [lindex $pairing_errors 0] (see $out_dir/miter.map)"
}

# Prove every point with the combinational equivalence checker of ABC
# The miter holds each point as a pair of outputs, gold then gate.
set abc_seconds [expr {[info exists ::env(EQUIV_ABC_SECONDS)] ? $::env(EQUIV_ABC_SECONDS) : 600}]
set abc_script "&r $out_dir/miter.aig; &ps; &cec -m -d -v"
progress "yosys-abc: $abc_script (limit $abc_seconds s)"
set abc_start [clock seconds]
set abc_status 0
if {[catch {exec timeout $abc_seconds yosys-abc -c $abc_script > $out_dir/abc.log 2>@1} message options]} {
  set abc_status [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    finish FAIL "yosys-abc did not run: $message"
  }
}
set abc_time [expr {[clock seconds] - $abc_start}]
require_file $out_dir/abc.log
set fh [open $out_dir/abc.log]
set abc_log [read $fh]
close $fh
set figures "$total_points points ($figures), $free_drivers free drivers, proof $abc_time s, [expr {[clock seconds] - $start}] s in all"
if {$abc_status == 124} {
  finish FAIL "yosys-abc stopped after $abc_seconds s without a verdict; $figures"
}
if {$abc_status != 0} {
  finish FAIL "yosys-abc exited with status $abc_status (see $out_dir/abc.log); $figures"
}
if {![regexp {: i/o =\s+(\d+)/\s*(\d+)} [regsub -all {\x1b\[[0-9;]*m} $abc_log ""] -> abc_inputs abc_outputs] ||
    $abc_outputs != 2 * $total_points} {
  finish FAIL "yosys-abc did not read the miter's [expr {2 * $total_points}] outputs (see $out_dir/abc.log); $figures"
}
set verdicts [regexp -all -line -inline {^Networks are .*$} $abc_log]
if {[llength $verdicts] == 0} {
  finish FAIL "no verdict line in $out_dir/abc.log; $figures"
}

# Read the verdict
# The first engine of &cec may leave the miter undecided and hand it to the
# second, so only the last verdict line can pass, and a disproof anywhere
# fails.
set verdict [lindex $verdicts end]
if {[lsearch -regexp $verdicts {NOT EQUIVALENT}] >= 0} {
  if {[regexp {zero-based number (\d+)} $abc_log -> failing] ||
      [regexp {Output (\d+) trivially differs} $abc_log -> failing]} {
    if {[dict exists $pair_names $failing]} {
      puts "rtl_synth: differs: [dict get $pair_names $failing]"
    } else {
      puts "rtl_synth: differs: output pair $failing, one of the constant points [lrange $constant_points 0 9]"
    }
  } else {
    puts "rtl_synth: yosys-abc named no failing point (see $out_dir/abc.log)"
  }
  finish FAIL "the designs differ; $figures"
}
if {[regexp {^Networks are equivalent\.} $verdict]} {
  finish PASS "every point equal, $figures"
}
finish FAIL "undecided ([string trim $verdict]); $figures"
