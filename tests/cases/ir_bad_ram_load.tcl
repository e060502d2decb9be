# Cell buffer macros at 20 times their planned power

set expected_failures {VDD VSS}

set ram_mw [expr {20 * $ram_mw}]
