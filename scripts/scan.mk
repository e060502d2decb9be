# Scan shift simulation

# The top's final netlist is shifted with every partition bound to the
# partition's final netlist. Give SCAN_TOP and SCAN_PARTITION to shift other
# netlists of the two levels.
SCAN_TOP ?= build/sutlej_crg/6_final.v
SCAN_PARTITION ?= build/crg_part/6_final.v

.PHONY: check-scan check-scan-bad

# Shift a pattern through all 18 chains
check-scan: $(SCAN_TOP) $(SCAN_PARTITION)
	scripts/scan/run_scan.sh --top $(SCAN_TOP) --partition $(SCAN_PARTITION) --out build/scan/shift

# Each bad case must fail the shift with the lines that the case expects
check-scan-bad: $(SCAN_TOP) $(SCAN_PARTITION)
	scripts/scan/run_bad_cases.sh $(SCAN_TOP) $(SCAN_PARTITION)
