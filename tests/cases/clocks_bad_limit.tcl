# Skew limit of 1 ps inside a partition

set expected_failures {u_part0_skew u_part1_skew u_part2_skew u_part3_skew}
set partition_skew_limit_ps 1
