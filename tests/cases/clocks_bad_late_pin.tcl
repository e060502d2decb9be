# One flop clock pin of the partition behind 300 kOhm

set expected_failures {u_part0_skew u_part1_skew u_part2_skew u_part3_skew clk_skew}

# Copy the partition SPEF with the wire into the first flop clock pin
# raised to 300 kOhm, which delays that pin in every instance by well over
# the skew limits
set slow_spef $out_dir/crg_part_slow_pin.spef
set in [open $part_spef]
set out [open $slow_spef w]
set ohms_per_unit 1.0
set section ""
set slowed ""
while {[gets $in line] >= 0} {
  if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
    set ohms_per_unit [expr {$scale * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
  }
  if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    puts $out $line
    continue
  }
  if {$slowed eq "" && $section eq "RES" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> id from to]} {
    foreach node [list $from $to] {
      if {[string match *:CLK $node]} {
        set slowed $node
        set line "$id $from $to [expr {300e3 / $ohms_per_unit}]"
      }
    }
  }
  puts $out $line
}
close $in
close $out
puts "Raised the wire into $slowed to 300 kOhm in $slow_spef"
set part_spef $slow_spef
