# Top SPEF that does not exist

set expected_failures {inputs}
set top_spef $top_spef.absent
