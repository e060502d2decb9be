# Workload activity from a file that is not there

set expected_failures {ACTIVITY}

set activity_file $out_dir/missing.saif
file delete $activity_file
