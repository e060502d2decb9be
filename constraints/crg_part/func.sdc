# crg_part functional mode

set clk_period 1111
set edge_share 0.6

# Hold scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Keep the bank macros on the functional pins
# The select register holds its bit inverted on QN, so 1 there is select off.
set_case_analysis 1 [get_pins {u_mbist.macro_select_q*/QN}]

source [file join [file dirname [info script]] common.sdc]
