# Workload activity from an empty file

set expected_failures {ACTIVITY}

set activity_file $out_dir/empty.saif
close [open $activity_file w]
