# Elements given by a command substitution, which the reader refuses

set expected_failures {upf_read}
upf_append {set_isolation iso_extra -domain PD_SW -elements [get_pins u_part2/inc_data*] -applies_to outputs -no_isolation}
