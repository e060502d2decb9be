# u_part1 put in PD_SW, while its supply pin is on VDD

set expected_failures {domain_supplies clamp_coverage}
upf_replace {-elements {u_part2 u_part3}} {-elements {u_part1 u_part2 u_part3}}
