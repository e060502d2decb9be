# Port reference file that does not exist

set expected_failures {inputs}
set reference_file $reference_file.absent
