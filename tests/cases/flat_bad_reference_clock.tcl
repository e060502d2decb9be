# Port reference file without tap_tck

set expected_failures {port_reference_clocks constraints_read}

# Copy the reference file without the line of tap_tck
set in [open $reference_file]
set lines [split [string trim [read $in]] "\n"]
close $in
set reference_file $out_dir/port_reference_no_tck.txt
set out [open $reference_file w]
foreach line $lines {
  if {[lrange $line 0 1] ne {reference tap_tck}} {
    puts $out $line
  }
}
close $out
puts "Wrote $reference_file without tap_tck"
