# One load of the clamped csr_ack of u_part2 moved onto the raw pin

set expected_failures {clamps}
set clamp [$block findInst {u_clamp2.gen_bit\[5\].u_and}]
set clamped_net [[$clamp findITerm Y] getNet]
set load [lindex [lmap iterm [$clamped_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set raw_net [[[$block findInst u_part2] findITerm csr_ack] getNet]
puts "Moving [[$load getInst] getName]/[[$load getMTerm] getName] from [$clamped_net getName] to [$raw_net getName]"
$load disconnect
$load connect $raw_net
