# Own equivalence of the partition's RTL and its synthesized netlist

# The netlist is read as it stands, without prerequisites, so that a missing
# file fails the check instead of starting synthesis.
EQUIV_BLOCK ?= crg_part
EQUIV_NETLIST ?= build/$(EQUIV_BLOCK)/1_synth.v
CHECK_DIR ?= build/checks
RTL_SYNTH_DIR = $(CHECK_DIR)/rtl_synth
RTL_SYNTH_BAD_CASES := $(wildcard tests/cases/rtl_synth_bad_*.sed)
RTL_SYNTH_SESSION = EQUIV_BLOCK=$(EQUIV_BLOCK) yosys -q -c scripts/equiv/rtl_synth.tcl

.PHONY: check-rtl-synth check-rtl-synth-bad

# Prove every register, macro input and output of the RTL against the netlist
check-rtl-synth:
	@mkdir -p $(RTL_SYNTH_DIR)
	@rm -f $(RTL_SYNTH_DIR)/result.txt
	@start=$$(date +%s); \
	EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_DIR=$(RTL_SYNTH_DIR) $(RTL_SYNTH_SESSION) -l $(RTL_SYNTH_DIR)/yosys.log \
	  2>&1 | tee $(RTL_SYNTH_DIR)/session.log; \
	echo "rtl_synth: session took $$(( $$(date +%s) - start )) s"
	@test -s $(RTL_SYNTH_DIR)/result.txt || \
	  { echo "rtl_synth: FAIL, the session stopped without a verdict, see $(RTL_SYNTH_DIR)/yosys.log"; exit 1; }
	@grep -q '^rtl_synth: PASS' $(RTL_SYNTH_DIR)/result.txt

# Each damaged copy of the netlist must fail the proof with the line that its
# case expects
check-rtl-synth-bad:
	@test -n "$(RTL_SYNTH_BAD_CASES)" || { echo "No rtl_synth_bad_*.sed case in tests/cases"; exit 1; }
	@test -f $(EQUIV_NETLIST) || { echo "rtl_synth: FAIL, missing file $(EQUIV_NETLIST)"; exit 1; }
	@missed=""; \
	for case in $(RTL_SYNTH_BAD_CASES); do \
	  out=$(CHECK_DIR)/rtl_synth_bad/$$(basename $$case .sed); \
	  mkdir -p $$out; \
	  rm -f $$out/result.txt; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  echo "Running $$case, expecting: $$expect"; \
	  sed -f $$case $(EQUIV_NETLIST) > $$out/netlist.v; \
	  if cmp -s $(EQUIV_NETLIST) $$out/netlist.v; then \
	    echo "$$case: changed nothing in $(EQUIV_NETLIST)"; missed="$$missed $$case"; continue; \
	  fi; \
	  if EQUIV_NETLIST=$$out/netlist.v EQUIV_DIR=$$out $(RTL_SYNTH_SESSION) -l $$out/yosys.log > $$out/session.log 2>&1; then \
	    echo "$$case: the check passed a damaged netlist"; missed="$$missed $$case"; \
	  elif grep -E "$$expect" $$out/session.log; then \
	    grep '^rtl_synth: FAIL' $$out/session.log | grep -vE "$$expect" || true; \
	  else \
	    tail -n 5 $$out/session.log; echo "$$case: failed for another reason"; missed="$$missed $$case"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Bad cases that the proof missed:$$missed"; exit 1; fi; \
	echo "Every damaged netlist failed the proof"
