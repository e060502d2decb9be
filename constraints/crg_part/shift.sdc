# crg_part scan shift mode

set clk_period 5000
set edge_share 0.5

# Shift every chain
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]
