# Switch acknowledge named with a port that the top does not have

set expected_failures {port_attributes}
upf_replace {-ports {pwr_sw_ack}} {-ports {pwr_sw_acknowledge}}
