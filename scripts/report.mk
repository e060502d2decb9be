# Cell tables of both levels

CELL_TABLE := python3 scripts/report/cell_table.py
CELL_TABLE_FLAGS ?=
CELL_TABLE_BLOCKS := crg_part sutlej_crg

.PHONY: cell-table cell-table-bad

# Count the final netlists by unit, next to the synthesized ones
# The netlists are read as they stand, without prerequisites, so that a
# report never starts a layout run. A missing file fails the script.
cell-table:
	@status=0; \
	for block in $(CELL_TABLE_BLOCKS); do \
	  $(CELL_TABLE) $(CELL_TABLE_FLAGS) --synth build/$$block/1_synth.v --final build/$$block/6_final.v \
	    --def build/$$block/6_final.def --report build/$$block/reports/6_final.rpt || status=1; \
	  echo; \
	done; \
	exit $$status

# Each bad netlist must fail the script with the message that it expects
cell-table-bad:
	@run() { \
	  echo "Running $$1, expecting: $$2"; \
	  if output=$$($(CELL_TABLE) --synth $$1 2>&1); then \
	    echo "$$output"; echo "$$1: the script passed a bad netlist"; return 1; \
	  fi; \
	  echo "$$output" | grep "FAIL" ; \
	  echo "$$output" | grep -q "$$2" || { echo "$$1: failed for another reason"; return 1; }; \
	}; \
	run tests/cases/cell_table_bad_unit.v "matches no unit" && \
	run tests/cases/cell_table_bad_count.v "counts differ" && \
	run tests/cases/cell_table_bad_spare.v "spare_0_flop is named as a spare" && \
	echo "Every bad netlist failed the cell table"

# Flops that carry no RTL register name
# Equivalence checks pair registers by name, so every flop of both levels
# must be named after an RTL register bit (scripts/report/rtl_registers.tcl
# lists them). The netlists are read as they stand; a missing one fails.
CHECK_DIR ?= build/checks
REGISTER_NAMES_DIR = $(CHECK_DIR)/register_names
REGISTER_NAMES_BLOCKS := crg_part sutlej_crg
REGISTER_NAMES_STAGES ?= 1_synth 6_final
REGISTER_NAMES_BAD_CASES := $(wildcard tests/cases/register_names_bad_*.sed)
# $(1) block, $(2) folder of the list and its log: the check and its bad
# cases may run side by side, so each writes a folder of its own
register_list = REGISTERS_BLOCK=$(1) REGISTERS_OUT=$(2)/$(1).rtl.txt \
  yosys -q -l $(2)/$(1).log -c scripts/report/rtl_registers.tcl > /dev/null || \
  { echo "register_names: FAIL, the RTL of $(1) was not read, see $(2)/$(1).log"; exit 1; }

.PHONY: check-register-names check-register-names-bad

check-register-names:
	@mkdir -p $(REGISTER_NAMES_DIR)
	@status=0; \
	for block in $(REGISTER_NAMES_BLOCKS); do \
	  ( $(call register_list,$$block,$(REGISTER_NAMES_DIR)) ) || { status=1; continue; }; \
	  for stage in $(REGISTER_NAMES_STAGES); do \
	    python3 scripts/report/register_names.py --rtl $(REGISTER_NAMES_DIR)/$$block.rtl.txt \
	      --netlist build/$$block/$$stage.v --list 10 || status=1; \
	  done; \
	done; \
	exit $$status

# Each renamed copy of the partition's synthesized netlist must fail
check-register-names-bad:
	@test -n "$(REGISTER_NAMES_BAD_CASES)" || { echo "No register_names_bad_*.sed case in tests/cases"; exit 1; }
	@mkdir -p $(REGISTER_NAMES_DIR)/bad
	@$(call register_list,crg_part,$(REGISTER_NAMES_DIR)/bad)
	@missed=""; \
	for case in $(REGISTER_NAMES_BAD_CASES); do \
	  out=$(REGISTER_NAMES_DIR)/bad/$$(basename $$case .sed).v; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "Running $$case, expecting: $$expect"; \
	  sed -f $$case build/crg_part/1_synth.v > $$out || { missed="$$missed $$case"; continue; }; \
	  if cmp -s build/crg_part/1_synth.v $$out; then \
	    echo "$$case: changed nothing"; missed="$$missed $$case"; continue; \
	  fi; \
	  if result=$$(python3 scripts/report/register_names.py --rtl $(REGISTER_NAMES_DIR)/bad/crg_part.rtl.txt \
	      --netlist $$out --list 3 2>&1); then \
	    echo "$$result"; echo "$$case: the check passed a renamed netlist"; missed="$$missed $$case"; \
	  elif echo "$$result" | grep -E "$$expect"; then :; \
	  else echo "$$result"; echo "$$case: failed for another reason"; missed="$$missed $$case"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Bad cases that the check missed:$$missed"; exit 1; fi; \
	echo "Every renamed netlist failed the check"

# Figures of the integration guide
# The top is read alone, with the partitions by their Liberty views, as in its
# own sign-off run. The layout is read as it stands, so that a report never
# starts a layout run. Each corner is a session of its own, and the last step
# collects the sessions into one table.
INTEGRATION_MK := $(lastword $(MAKEFILE_LIST))
INTEGRATION_TOP_DB ?= build/sutlej_crg/6_final.odb
INTEGRATION_TOP_SPEF ?= build/sutlej_crg/6_final.spef
INTEGRATION_PART_VIEWS ?= build/abstract
INTEGRATION_DIR ?= $(CHECK_DIR)/integration
INTEGRATION_JOBS ?= 2
INTEGRATION_THREADS ?= 2
INTEGRATION_STEPS := geometry SS TT FF
INTEGRATION_SCRIPT := scripts/report/integration_figures.tcl
INTEGRATION_OPENROAD = openroad -exit -no_init -no_splash -threads $(INTEGRATION_THREADS)
INTEGRATION_INPUTS = TOP_DB=$(INTEGRATION_TOP_DB) TOP_SPEF=$(INTEGRATION_TOP_SPEF) PART_VIEWS=$(INTEGRATION_PART_VIEWS)

.PHONY: integration-figures integration-figures-bad integration-force

# Run one step, showing its progress and keeping its log
# A failed step leaves no result, and the table step then fails.
$(INTEGRATION_DIR)/%.result: integration-force
	@mkdir -p $(@D)
	@echo "integration $*: started"
	@FIGURES_STEP=$* FIGURES_OUT=$(@D) $(INTEGRATION_INPUTS) $(INTEGRATION_OPENROAD) $(INTEGRATION_SCRIPT) 2>&1 | \
	  tee $(@D)/$*.log | grep --line-buffered -E '^ *[0-9]+ s|^(PASS|FAIL)' | sed -u 's|^|integration $*: |'

integration-figures:
	@echo "Integration figures: $(words $(INTEGRATION_STEPS)) sessions, $(INTEGRATION_JOBS) at a time"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(INTEGRATION_MK) -j $(INTEGRATION_JOBS) \
	  $(addprefix $(INTEGRATION_DIR)/,$(addsuffix .result,$(INTEGRATION_STEPS))); \
	FIGURES_STEP=table FIGURES_OUT=$(INTEGRATION_DIR) $(INTEGRATION_INPUTS) $(INTEGRATION_OPENROAD) $(INTEGRATION_SCRIPT) || exit 1; \
	echo "Integration figures written in $$(( $$(date +%s) - start )) s"

# A session without its SPEF must fail
integration-figures-bad:
	@mkdir -p $(INTEGRATION_DIR)/bad
	@rm -f $(INTEGRATION_DIR)/bad/missing.spef
	@echo "Running the SS session without a SPEF, expecting: missing $(INTEGRATION_DIR)/bad/missing.spef"
	@if output=$$(FIGURES_STEP=SS FIGURES_OUT=$(INTEGRATION_DIR)/bad TOP_DB=$(INTEGRATION_TOP_DB) \
	    TOP_SPEF=$(INTEGRATION_DIR)/bad/missing.spef PART_VIEWS=$(INTEGRATION_PART_VIEWS) \
	    $(INTEGRATION_OPENROAD) $(INTEGRATION_SCRIPT) 2>&1); then \
	  echo "$$output"; echo "integration-figures-bad: the script passed without a SPEF"; exit 1; \
	fi; \
	echo "$$output" | grep "FAIL" || { echo "$$output"; echo "integration-figures-bad: the script failed without a FAIL line"; exit 1; }; \
	echo "$$output" | grep -q "missing $(INTEGRATION_DIR)/bad/missing.spef" || \
	  { echo "integration-figures-bad: the script failed for another reason"; exit 1; }; \
	echo "The script failed on the missing SPEF"

integration-force:

# Hold buffer census of both levels
# Each level's final layout is read with sign-off's FF parasitics, and its
# databases after the tree and after global route with the flow's estimates,
# one session each. The summary attributes each buffer to the repair that
# inserted it by the stage logs.
HOLD_DIR ?= $(CHECK_DIR)/hold_buffers
HOLD_BLOCKS := crg_part sutlej_crg
HOLD_THREADS ?= 4
HOLD_OPENROAD = openroad -exit -no_init -no_splash -threads $(HOLD_THREADS)
hold_session = THREADS=$(HOLD_THREADS) HOLD_BLOCK=$(1) HOLD_DB=build/$(1)/$(2).odb HOLD_PARASITICS=$(3) \
  HOLD_OUT=$(HOLD_DIR)/$(1)_$(2).tsv $(4) $(HOLD_OPENROAD) scripts/report/hold_buffers.tcl \
  > $(HOLD_DIR)/$(1)_$(2).log 2>&1 || { tail -3 $(HOLD_DIR)/$(1)_$(2).log; exit 1; }

.PHONY: hold-buffers hold-buffers-bad

hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@for block in $(HOLD_BLOCKS); do \
	  echo "hold-buffers: $$block final layout"; \
	  $(call hold_session,$${block},6_final,build/signoff/$$block/parasitics/FF.spef,); \
	  echo "hold-buffers: $$block after the tree and after global route"; \
	  ( $(call hold_session,$${block},4_cts,placement,HOLD_PINS=$(HOLD_DIR)/$${block}_6_final.tsv.pins) ) & \
	  ( $(call hold_session,$${block},5_1_grt,global_routing,HOLD_PINS=$(HOLD_DIR)/$${block}_6_final.tsv.pins) ) & \
	  wait; \
	done
	@status=0; \
	for block in $(HOLD_BLOCKS); do \
	  python3 scripts/report/hold_summary.py --block $$block --final $(HOLD_DIR)/$${block}_6_final.tsv \
	    --cts $(HOLD_DIR)/$${block}_4_cts.tsv --grt $(HOLD_DIR)/$${block}_5_1_grt.tsv \
	    --cts-log build/$$block/logs/4_cts.log --grt-log build/$$block/logs/5_1_grt.log || status=1; \
	done; \
	exit $$status

# A census with an unparsed line must fail the summary, and each case in
# tests/cases must stop the census of the partition's final layout with the
# line that it expects
HOLD_BAD_CASES := $(wildcard tests/cases/hold_bad_*.tcl)

hold-buffers-bad:
	@test -n "$(HOLD_BAD_CASES)" || { echo "No hold_bad_*.tcl case in tests/cases"; exit 1; }
	@mkdir -p $(HOLD_DIR)/bad
	@for case in $(HOLD_BAD_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "Running the census with $$case, expecting: $$expect"; \
	  if THREADS=$(HOLD_THREADS) HOLD_BLOCK=crg_part HOLD_DB=build/crg_part/6_final.odb \
	      HOLD_PARASITICS=build/signoff/crg_part/parasitics/FF.spef HOLD_OUT=$(HOLD_DIR)/bad/$$name.tsv \
	      HOLD_CASE=$$case $(HOLD_OPENROAD) scripts/report/hold_buffers.tcl > $(HOLD_DIR)/bad/$$name.log 2>&1; then \
	    echo "$$case: the census passed"; exit 1; \
	  fi; \
	  grep -F -- "$$expect" $(HOLD_DIR)/bad/$$name.log || \
	    { tail -3 $(HOLD_DIR)/bad/$$name.log; echo "$$case: failed for another reason"; exit 1; }; \
	done
	@cp $(HOLD_DIR)/crg_part_6_final.tsv $(HOLD_DIR)/bad/crg_part_6_final.tsv
	@printf 'end\tbroken line\n' >> $(HOLD_DIR)/bad/crg_part_6_final.tsv
	@echo "Running the summary on a census with a broken line, expecting: unparsed line"
	@if output=$$(python3 scripts/report/hold_summary.py --block crg_part --final $(HOLD_DIR)/bad/crg_part_6_final.tsv \
	    --cts $(HOLD_DIR)/crg_part_4_cts.tsv --grt $(HOLD_DIR)/crg_part_5_1_grt.tsv \
	    --cts-log build/crg_part/logs/4_cts.log --grt-log build/crg_part/logs/5_1_grt.log 2>&1); then \
	  echo "hold-buffers-bad: the summary passed a broken census"; exit 1; \
	fi; \
	echo "$$output" | grep "unparsed line" || { echo "$$output"; echo "hold-buffers-bad: failed for another reason"; exit 1; }; \
	echo "The summary failed on the broken census"
