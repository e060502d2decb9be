# A cell moved into the keep-out beside the pin edge of pending bank 0

set expected_failures {keep_outs}

set cell ""
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match g_pend?0?.* [string map {\\ {}} [$inst getName]]]} {
    set macro $inst
  } elseif {$cell eq "" && ![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell $inst
  }
}

# Move the cell just east of the macro
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 5400}]
