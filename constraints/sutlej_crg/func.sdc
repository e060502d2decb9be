# sutlej_crg functional mode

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

# Keep the cell buffer macros on the functional pins
# The select register holds its bit inverted on QN, so 1 there is select off.
set_case_analysis 1 [get_pins {u_ram_bist.bist_sel*/QN}]

# Open the clamps on the pair's outputs
set_case_analysis 1 [get_pins {u_clamp2.gen_bit*.u_and/B u_clamp3.gen_bit*.u_and/B}]

source [file join [file dirname [info script]] common.sdc]
