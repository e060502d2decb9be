# Retention strategy, a command that the reader does not know

set expected_failures {upf_read}
upf_append {set_retention ret_pair -domain PD_SW -retention_power_net VDD}
