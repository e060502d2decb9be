# Partition SPEF with one driven net removed

set expected_failures {annotation}

# Copy the SPEF without the first net that a cell inside drives
set cut_spef $out_dir/crg_part_cut.spef
set in [open $part_spef]
set out [open $cut_spef w]
set held {}
set removed ""
while {[gets $in line] >= 0} {
  if {[string match "*D_NET *" $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held]} {
    lappend held $line
    if {[string match "*END*" $line]} {
      set driven [lsearch -regexp $held {^\*I \S+ O }]
      if {$removed eq "" && $driven >= 0} {
        set removed [lindex $held 0 1]
      } else {
        puts $out [join $held "\n"]
      }
      set held {}
    }
    continue
  }
  puts $out $line
}
close $in
close $out
puts "Removed net $removed from $cut_spef"
set part_spef $cut_spef
