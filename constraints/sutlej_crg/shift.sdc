# sutlej_crg scan shift mode

set clk_period 5000
set reg_clk_period 5000
set tap_tck_period 20000
set iqm_delay 2500
set fab_delay 2500
set reg_delay 2500
set crossing_delay 1111

# Shift every chain
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]
