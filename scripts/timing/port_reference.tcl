# Port reference registers of the top alone

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set top_db $::env(TOP_DB)
set top_spef $::env(TOP_SPEF)
set part_lib $::env(PART_VIEWS)/crg_part_$corner.lib
set out_dir $::env(TIMING_OUT)
set reference_file $out_dir/port_reference.txt
set sdc_file constraints/sutlej_crg/$mode.sdc
file mkdir $out_dir
file delete -force $reference_file

proc stop {text} {
  puts "FAIL port_reference $::mode $::corner: $text"
  exit 1
}

# Check the inputs
foreach path [list $top_db $top_spef $part_lib $sdc_file] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

# Read one corner's Liberty, with the partition by its own view
source flow/lib/platform.tcl
source flow/sutlej_crg/setup.tcl
puts "Reading $corner Liberty of [join $vts {, }], [join $macro_names {, }] and $part_lib"
suppress_message STA 1212
foreach lib [concat [cell_libs $corner $vts] [lmap name $macro_names {macro_lib $name}] [list $part_lib]] {
  read_liberty $lib
}

# Read the top's database and parasitics
puts "Reading $top_db and $top_spef"
read_db $top_db
read_spef $top_spef

# Read the mode's constraints as the top's own run does
# The sign-off helper measures the mean over the top's registers and leaves
# the partitions out, because they are blocks in the database.
puts "Reading $sdc_file"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "$sdc_file: $message"
}

# Collect the register that each clock counts from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $references $clock]} {
    stop "two references for $clock"
  }
  dict set references $clock $pin
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    stop "no reference register chosen for $name"
  }
}

# Write the references, the file last, so that a stopped session leaves none
set out [open $reference_file.part w]
puts $out [list mode $mode]
puts $out [list corner $corner]
dict for {clock pin} $references {
  puts $out [list reference $clock $pin]
  puts "PASS port_reference $mode $corner: $clock counts from $pin"
}
close $out
file rename -force $reference_file.part $reference_file
