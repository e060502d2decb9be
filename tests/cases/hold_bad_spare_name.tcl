# expect: FAIL hold_buffers crg_part: spare_99_flop is named as a spare
# A flop at the end of a hold buffer chain named as the spare flop of cluster
# 99. It keeps its own master, which is not the mix's RVT SDFHx1, so it is no
# spare by the rule and the census must stop on it.

set renamed ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential] && [[$load getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
      set renamed $load
      break
    }
  }
  if {$renamed ne ""} {
    break
  }
}
puts "Renaming [$renamed getName] ([[$renamed getMaster] getName]), a load of [$inst getName], spare_99_flop"
$renamed rename spare_99_flop
