# A flop that is no spare loses its clock, as the top's tied spare flops
# have none: check_setup must still count it

set expected_failures {check_setup}
set case_constraints {
  set pin [get_pins {u_rst_sync.q$_DFF_P_/CLK}]
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
}
