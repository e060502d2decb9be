# Top annotated with a partition's activity
# The top's flops find hardly any of their registers in u_part0, so the
# share of annotated flops falls below the floor.

set expected_failures {ACTIVITY}

set activity_scope $activity_scope/u_part0
