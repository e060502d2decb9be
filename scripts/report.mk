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
