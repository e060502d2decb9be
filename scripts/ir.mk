# Static IR drop, bump list and utilization of both levels

.PHONY: activity bumps check-ir check-ir-bad check-utilization check-utilization-bad

# Switching of the RTL over the workload's measurement window
# The IR check takes its load from it, so it is made again whenever the
# bench, the RTL or the macro models change.
ACTIVITY_DIR ?= build/checks/activity
ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_INPUTS := tb/sutlej_crg_tb.sv tb/crg_ref_model.sv $(wildcard rtl/*/*.sv) \
  macros/fakeram7_64x256.v macros/fakeregfile_128x64.v scripts/ir/activity_cells.v scripts/ir/activity_dump.sv \
  scripts/ir/run_activity.sh scripts/ir/window_saif.py

activity: $(ACTIVITY_SAIF)

$(ACTIVITY_SAIF): $(ACTIVITY_INPUTS)
	scripts/ir/run_activity.sh $(ACTIVITY_DIR)

# Bump list for sign-off, from the top's floorplan
bumps: signoff/sutlej_crg.bumps.toml

signoff/sutlej_crg.bumps.toml: build/sutlej_crg/2_floorplan.odb scripts/ir/write_bumps.tcl
	@mkdir -p build/checks/ir
	$(OPENROAD) -log build/checks/ir/bumps.log scripts/ir/write_bumps.tcl

# Both levels' drops added per rail at 1.25 times the workload's power, with
# a map of each
check-ir: signoff/sutlej_crg.bumps.toml $(ACTIVITY_SAIF)
	IR_ACTIVITY=$(ACTIVITY_SAIF) scripts/ir/check_ir.sh

check-ir-bad: signoff/sutlej_crg.bumps.toml $(ACTIVITY_SAIF)
	IR_ACTIVITY=$(ACTIVITY_SAIF) scripts/ir/run_bad_cases.sh ir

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
