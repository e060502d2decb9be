# sutlej_crg memory BIST mode

set clk_period 1111
set reg_clk_period 4000
set tap_tck_period 20000
set iqm_delay 661
set fab_delay 551
set reg_delay 2400
set crossing_delay 1111

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Give the cell buffer macros to the BIST engine
# The select register holds its bit inverted on QN, so 0 there is select on.
set_case_analysis 0 [get_pins {u_ram_bist.bist_sel*/QN}]

source [file join [file dirname [info script]] common.sdc]
