# Driver of clamp_enable moved onto VDD_SW

set expected_failures {isolation_signal domain_supplies}
set enable_net [$block findNet clamp_enable]
foreach iterm [$enable_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
puts "Moving the supply pin of [$driver getName] to VDD_SW"
set power [$driver findITerm VDD]
$power disconnect
$power connect [$block findNet VDD_SW]
