# Flat design of both levels

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set out_dir $::env(TIMING_OUT)
set sdc_file constraints/sutlej_crg/$mode.sdc
set session "$mode $corner"
file mkdir $out_dir
file delete -force $out_dir/result.txt

set failures {}
set figures {}
set session_start [clock seconds]
proc progress {text} {
  set rss ?
  catch {regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> rss}
  puts [format "%5d s %s kB  %s" [expr {[clock seconds] - $::session_start}] $rss $text]
  flush stdout
}

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures [list $name $detail]
  }
}

proc figure {name value limit label} {
  lappend ::figures [list $name $value $limit $label]
}

set notes {}
proc note {text} {
  lappend ::notes $text
}

# Write the result and leave with its status
proc finish {} {
  set names [lsort -unique [lmap failure $::failures {lindex $failure 0}]]
  set out [open $::out_dir/result.txt w]
  puts $out [list session $::session]
  foreach path $::inputs {
    puts $out [list input $path [expr {[file exists $path] ? [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}] : "missing"}]]
  }
  foreach text $::notes {
    puts $out [list note $text]
  }
  foreach item $::figures {
    puts $out [list figure {*}$item]
  }
  foreach failure $::failures {
    puts $out [list failure {*}$failure]
  }
  if {[llength $::expected_failures]} {
    set met 1
    foreach name $::expected_failures {
      if {$name ni $names} {
        set met 0
      }
    }
    puts $out [list case $::env(TIMING_CASE) $::expected_failures $met]
    puts "Case $::env(TIMING_CASE) expects [join $::expected_failures {, }]: [expr {$met ? {seen} : {not seen}}]"
  }
  set status [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  puts $out [list verdict $status]
  close $out
  puts "$status $::session ([llength $::failures] failures), see $::out_dir"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

# Apply a bad case, when one is given
# A case sets expected_failures and may replace any input above or add
# constraints in case_constraints.
set expected_failures {}
set case_constraints {}
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
  progress "Applying $::env(TIMING_CASE)"
  source $::env(TIMING_CASE)
}

# Check the inputs
set inputs [list $top_netlist $part_netlist $top_spef $part_spef $sdc_file]
if {[info exists reference_file]} {
  lappend inputs $reference_file
}
set missing {}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
verdict inputs [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "all [llength $inputs] inputs found"}]
if {[llength $missing]} {
  finish
}

# Collect the kit flavours and macros of both levels
source flow/lib/platform.tcl
set flat_vts {}
set flat_macros {}
foreach level {crg_part sutlej_crg} {
  source flow/$level/setup.tcl
  lappend flat_vts {*}$vts
  lappend flat_macros {*}$macro_names
  set design_of($level) $design
}
set flat_vts [lsort -unique $flat_vts]
set flat_macros [lsort -unique $flat_macros]

# Read one corner's Liberty
# The macros ship only a typical view, which serves every corner. The kit's
# suppression file is written for openroad, so its one message is silenced here.
progress "Reading $corner Liberty of [join $flat_vts {, }] and [join $flat_macros {, }]"
suppress_msg 1212
foreach lib [concat [cell_libs $corner $flat_vts] [lmap name $flat_macros {macro_lib $name}]] {
  read_liberty $lib
}

# Link the top with the partition's netlist
progress "Reading $part_netlist and $top_netlist"
read_verilog $part_netlist
read_verilog $top_netlist
link_design $design_of(sutlej_crg)
set partitions [lsort [lmap inst [get_cells -filter "ref_name == $design_of(crg_part)" *] {get_full_name $inst}]]
progress "Partition instances: [join $partitions {, }]"

# Read the port reference registers that the top's own run chose
if {[info exists reference_file]} {
  progress "Reading $reference_file"
  set port_reference_pins {}
  set problems {}
  set found {}
  set file [open $reference_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {![string is list $line]} {
      lappend problems "unparsed line: $line"
      continue
    }
    lassign $line key value name
    if {$key in {mode corner} && [llength $line] == 2} {
      dict set found $key $value
    } elseif {$key eq "reference" && [llength $line] == 3} {
      if {[llength [get_pins -quiet $name]] != 1} {
        lappend problems "$value: no pin $name in the flat design"
      }
      dict set port_reference_pins $value $name
    } else {
      lappend problems "unparsed line: $line"
    }
  }
  foreach key {mode corner} {
    if {![dict exists $found $key]} {
      lappend problems "no $key"
    } elseif {[dict get $found $key] ne [set $key]} {
      lappend problems "written for $key [dict get $found $key]"
    }
  }
  if {![dict size $port_reference_pins]} {
    lappend problems "no reference register"
  }
  verdict port_reference [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] : \
    "[dict size $port_reference_pins] reference registers found in the flat design"}]
  if {[llength $problems]} {
    finish
  }
  note "Port budgets of $session count from [join [lmap {clock name} $port_reference_pins {string cat "$clock at $name"}] {, }]."
}

# Read the parasitics, the top's first
# OpenSTA joins a partition's port nets to the top's nets only in this order.
# The other way round the top's nets replace them, and loads inside the
# partition lose their wire and pin capacitance.
progress "Reading $top_spef"
read_spef $top_spef
foreach inst $partitions {
  progress "Reading $part_spef for $inst"
  read_spef -path $inst $part_spef
}

# Time through clock gates that are held open
# Once an ICG's enable is known, OpenSTA drops its unconditional CLK to GCLK
# arc, and the conditional arc left carries only the falling edge. A
# don't-care on the enables tied high (ENA of u_icg0 and u_icg1) and on every
# test enable SE, which only ever opens a gate, lets the gates pass both
# edges, as they do in silicon. An enable held at 0 still stops its clock.
# This comes before the constraints, so that a session without port
# references counts every register in the mean clock arrival.
set open_enables {}
set tied 0
foreach icg [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach enable [get_pins -of_objects $icg -filter "direction == input"] {
    set name [get_property $enable lib_pin_name]
    if {$name eq "SE"} {
      lappend open_enables $enable
    } elseif {$name eq "ENA" && [sta::pin_sim_logic_value $enable] eq "1"} {
      lappend open_enables $enable
      incr tied
    }
  }
}
progress "Don't-care on [llength $open_enables] clock gate enables, $tied of them tied high"
if {[llength $open_enables]} {
  set_logic_dc $open_enables
}

# Read the mode's constraints and count names that match nothing
# With port references, the budgets count from the registers that they name.
# Without, at_mean_arrival propagates the clocks, as on a built tree, and
# measures the mean over every register of the flat design.
set ::clock_tree_built 1
set sdc_misses {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id msg} {
  if {[string match "*not found*" $msg]} {
    lappend ::sdc_misses "STA-$id $msg"
  }
  ::sta::sta_warn_plain $id $msg
}
progress "Reading $sdc_file"
set sdc_error ""
if {[catch {read_sdc $sdc_file} message]} {
  set sdc_error $message
}

# Check that each clock has its reference register
if {[info exists reference_file]} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set problems {}
  foreach clock $clocks {
    if {![dict exists $port_reference_pins $clock]} {
      lappend problems "no reference register for $clock"
    }
  }
  dict for {clock name} $port_reference_pins {
    if {$clock ni $clocks} {
      lappend problems "no clock $clock"
    } elseif {![get_property [get_pins $name] is_register_clock]} {
      lappend problems "$name is no register clock pin"
    }
  }
  verdict port_reference_clocks [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems {; }] : \
    "a reference register for each of [join $clocks {, }]"}]
}
verdict constraints_read [expr {$sdc_error eq ""}] [expr {$sdc_error eq "" ? "$sdc_file read" : "$sdc_file: $sdc_error"}]
if {$sdc_error ne ""} {
  finish
}

# Propagate every clock, as on a built tree
set_propagated_clock [all_clocks]

# Derate the bank macros by 10%, because their only view is typical
# The top's constraints derate only its own macros.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold the bank macros' BIST select as the partition's own mode does
# func and pair_off keep the banks on their functional pins, mbist gives them
# to the engine, and shift leaves the select free.
foreach inst $partitions {
  switch $mode {
    func - pair_off {
      set_case_analysis 1 [get_pins $inst/u_mbist.macro_select_q*/QN]
    }
    mbist {
      set_case_analysis 0 [get_pins $inst/u_mbist.macro_select_q*/QN]
    }
  }
}

# Add the bad case's constraints
eval $case_constraints
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
foreach miss $sdc_misses {
  puts "  $miss"
}
verdict constraints_match [expr {[llength $sdc_misses] == 0}] "[llength $sdc_misses] names match nothing"

# Silence the note on clocks without a common period
# They are asynchronous, and every crossing between them has its own bound.
suppress_msg 1010
