# Clock gate of u_part1 held shut in func

set expected_failures {partition_clock check_setup}
set case_constraints {set_case_analysis 0 [get_pins u_icg1.u_cell/ENA]}
