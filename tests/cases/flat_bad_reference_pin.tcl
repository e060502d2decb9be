# Port reference naming a clk register that does not exist

set expected_failures {port_reference}

# Copy the reference file with clk's register renamed
set in [open $reference_file]
set lines [split [string trim [read $in]] "\n"]
close $in
set reference_file $out_dir/port_reference_absent_pin.txt
set out [open $reference_file w]
foreach line $lines {
  if {[lrange $line 0 1] eq {reference clk}} {
    set line [list reference clk u_gntbuf.absent_register/CLK]
  }
  puts $out $line
}
close $out
puts "Wrote $reference_file with clk at u_gntbuf.absent_register/CLK"
