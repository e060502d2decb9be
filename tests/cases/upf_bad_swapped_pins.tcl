# Clamps of the two enqueue credits of u_part3 swapped

set expected_failures {clamps}
upf_replace {{u_clamp3/gen_bit[0]/u_and u_part3/enq0_credit}} {{u_clamp3/gen_bit[1]/u_and u_part3/enq0_credit}}
upf_replace {{u_clamp3/gen_bit[1]/u_and u_part3/enq1_credit}} {{u_clamp3/gen_bit[0]/u_and u_part3/enq1_credit}}
