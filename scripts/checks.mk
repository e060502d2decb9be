# Icarus checks of the netlists

# The top's netlist is simulated with every partition bound to the
# partition's netlist. Give CHECK_NETLIST and CHECK_PART_NETLIST to check
# other netlists of the two levels, and CHECK_DIR to put the runs elsewhere.
CHECK_NETLIST ?= build/sutlej_crg/6_final.v
CHECK_PART_NETLIST ?= build/crg_part/6_final.v
CHECK_DIR ?= build/checks
CHECK_INPUTS = --netlist $(CHECK_NETLIST) --partition $(CHECK_PART_NETLIST)

.PHONY: check-fourstate check-fourstate-bad check-clamps check-clamps-bad check-bist check-bist-bad

# Four-state run after reset, on the netlists and on the RTL
check-fourstate: $(CHECK_NETLIST) $(CHECK_PART_NETLIST)
	scripts/sim/run_check.sh fourstate $(CHECK_INPUTS) --out $(CHECK_DIR)/fourstate
	scripts/sim/run_check.sh fourstate --rtl --out $(CHECK_DIR)/fourstate_rtl

# Power-off simulation of the switched pair
check-clamps: $(CHECK_NETLIST) $(CHECK_PART_NETLIST)
	scripts/sim/run_check.sh clamp $(CHECK_INPUTS) --out $(CHECK_DIR)/clamp

# March C- on all 18 macros through the TAP
check-bist: $(CHECK_NETLIST) $(CHECK_PART_NETLIST)
	scripts/sim/run_check.sh bist $(CHECK_INPUTS) --out $(CHECK_DIR)/bist

# Each bad case must fail its check with the lines that the case expects
check-fourstate-bad: $(CHECK_NETLIST) $(CHECK_PART_NETLIST)
	scripts/sim/run_bad_cases.sh fourstate $(CHECK_INPUTS) --out $(CHECK_DIR)

check-clamps-bad: $(CHECK_NETLIST) $(CHECK_PART_NETLIST)
	scripts/sim/run_bad_cases.sh clamp $(CHECK_INPUTS) --out $(CHECK_DIR)

check-bist-bad: $(CHECK_NETLIST) $(CHECK_PART_NETLIST)
	scripts/sim/run_bad_cases.sh bist $(CHECK_INPUTS) --out $(CHECK_DIR)
