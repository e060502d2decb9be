# Icarus checks of the top's netlist

# The partitions are simulated as their RTL inside the top's netlist. Give
# CHECK_NETLIST to check another netlist of the top.
CHECK_NETLIST ?= build/sutlej_crg/1_synth.v

.PHONY: check-fourstate check-fourstate-bad check-clamps check-clamps-bad

# Four-state run after reset, on the netlist and on the RTL
check-fourstate: $(CHECK_NETLIST)
	scripts/sim/run_check.sh fourstate --netlist $(CHECK_NETLIST)
	scripts/sim/run_check.sh fourstate --rtl

# Power-off simulation of the switched pair
check-clamps: $(CHECK_NETLIST)
	scripts/sim/run_check.sh clamp --netlist $(CHECK_NETLIST)

# Each bad case must fail its check with the message that the case expects
check-fourstate-bad: $(CHECK_NETLIST)
	scripts/sim/run_bad_cases.sh fourstate $(CHECK_NETLIST)

check-clamps-bad: $(CHECK_NETLIST)
	scripts/sim/run_bad_cases.sh clamp $(CHECK_NETLIST)
