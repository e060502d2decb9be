# A flop of the power sequencer named as a spare async flop
# The flop keeps its own master, which is not the mix's DFFASRHQNx1, so it is
# no spare by the rule and the spare count must fail on its name.

set expected_failures {spare_cells}
set flop ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match u_pwr_seq.* [$inst getName]] && [[$inst getMaster] isSequential] && ![string match DFFASRHQN* $master]} {
    set flop $inst
    break
  }
}
puts "Renaming [$flop getName] ($master) spare_99_async_flop"
$flop rename spare_99_async_flop
