# Settings that route signals and supply pins on M7

set expected_failures {signal_layer_setting supply_pin_setting}

set max_signal_layer M7
set supply_pin_layer M7
