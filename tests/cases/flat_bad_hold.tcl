# Hold uncertainty of a whole clk period

set expected_failures {hold_slack}
set case_constraints {set_clock_uncertainty -hold 1111 [get_clocks clk]}
