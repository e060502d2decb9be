# Last flop of chain 2 looped on itself, as before stitching

set expected_failures {scan_chain_2 scan_chain_cover}

# Find the flop that drives scan_out[2]
set net [[[ord::get_db_block] findBTerm scan_out\[2\]] getNet]
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}

# Connect its scan input to its own output
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm QN] getNet]
puts "Looped [$inst getName]"
