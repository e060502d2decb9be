# Setup uncertainty of a whole clk period

set expected_failures {setup_slack}
set case_constraints {set_clock_uncertainty -setup 1111 [get_clocks clk]}
