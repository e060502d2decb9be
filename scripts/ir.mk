# Static IR drop, bump list and utilization of both levels

.PHONY: bumps check-ir check-ir-bad check-utilization check-utilization-bad

# Bump list for sign-off, from the top's floorplan
bumps: signoff/sutlej_crg.bumps.toml

signoff/sutlej_crg.bumps.toml: build/sutlej_crg/2_floorplan.odb scripts/ir/write_bumps.tcl
	@mkdir -p build/checks/ir
	$(OPENROAD) -log build/checks/ir/bumps.log scripts/ir/write_bumps.tcl

# Both levels' drops added per rail at 1.25 times the load, with a map of each
check-ir: signoff/sutlej_crg.bumps.toml
	scripts/ir/check_ir.sh

check-ir-bad: signoff/sutlej_crg.bumps.toml
	scripts/ir/run_bad_cases.sh ir

# Partition utilization and SLVT share of the final layouts
# Both levels run, so that a failure of one still shows the other's figures.
check-utilization:
	@status=0; \
	for block in crg_part sutlej_crg; do \
	  BLOCK=$$block $(OPENROAD) scripts/ir/check_utilization.tcl || status=1; \
	done; \
	exit $$status

check-utilization-bad:
	scripts/ir/run_bad_cases.sh utilization
