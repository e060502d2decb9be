# Distance limit of 5 um
# level: sutlej_crg
# expect: FAIL distance:
# expect: beyond 5.0 um
# The grid of 31 um cannot bring every cell within 5 um of a cluster.

set distance_limit_um 5.0
