# Supply port with an option that the reader does not know

set expected_failures {upf_read}
upf_replace {create_supply_port VDD_SW -direction in} {create_supply_port VDD_SW -direction in -domain PD_SW}
