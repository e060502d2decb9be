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
register_list = REGISTERS_BLOCK=$(1) REGISTERS_OUT=$(REGISTER_NAMES_DIR)/$(1).rtl.txt \
  yosys -q -l $(REGISTER_NAMES_DIR)/$(1).log -c scripts/report/rtl_registers.tcl > /dev/null || \
  { echo "register_names: FAIL, the RTL of $(1) was not read, see $(REGISTER_NAMES_DIR)/$(1).log"; exit 1; }

.PHONY: check-register-names check-register-names-bad

check-register-names:
	@mkdir -p $(REGISTER_NAMES_DIR)
	@status=0; \
	for block in $(REGISTER_NAMES_BLOCKS); do \
	  ( $(call register_list,$$block) ) || { status=1; continue; }; \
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
	@$(call register_list,crg_part)
	@missed=""; \
	for case in $(REGISTER_NAMES_BAD_CASES); do \
	  out=$(REGISTER_NAMES_DIR)/bad/$$(basename $$case .sed).v; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "Running $$case, expecting: $$expect"; \
	  sed -f $$case build/crg_part/1_synth.v > $$out || { missed="$$missed $$case"; continue; }; \
	  if cmp -s build/crg_part/1_synth.v $$out; then \
	    echo "$$case: changed nothing"; missed="$$missed $$case"; continue; \
	  fi; \
	  if result=$$(python3 scripts/report/register_names.py --rtl $(REGISTER_NAMES_DIR)/crg_part.rtl.txt \
	      --netlist $$out --list 3 2>&1); then \
	    echo "$$result"; echo "$$case: the check passed a renamed netlist"; missed="$$missed $$case"; \
	  elif echo "$$result" | grep -E "$$expect"; then :; \
	  else echo "$$result"; echo "$$case: failed for another reason"; missed="$$missed $$case"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Bad cases that the check missed:$$missed"; exit 1; fi; \
	echo "Every renamed netlist failed the check"
