# Clamp of gin0_credit of u_part2 named with a bit that does not exist

set expected_failures {clamps netlist_names}
upf_replace {{u_clamp2/gen_bit[3]/u_and u_part2/gin0_credit}} {{u_clamp2/gen_bit[17]/u_and u_part2/gin0_credit}}
