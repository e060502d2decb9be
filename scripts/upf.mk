# Own check of the power intent

# No installed tool compares the design with the UPF, so this check reads the
# UPF itself and holds it against the top's final database and netlist. The
# layout files are not prerequisites, so that a missing one fails the check
# instead of starting a layout run.
UPF_FILE ?= upf/sutlej_crg.upf
UPF_TOP_BUILD ?= build/sutlej_crg
UPF_CHECK_DIR ?= build/checks/upf
UPF_BAD_CASES := $(wildcard tests/cases/upf_bad_*.tcl)
UPF_SESSION = UPF_FILE=$(UPF_FILE) UPF_ODB=$(UPF_TOP_BUILD)/6_final.odb UPF_NETLIST=$(UPF_TOP_BUILD)/6_final.v \
  openroad -exit -no_init -threads 1 scripts/upf/check_upf.tcl

.PHONY: check-upf check-upf-bad

check-upf:
	@mkdir -p $(UPF_CHECK_DIR)
	@$(UPF_SESSION) 2>&1 | tee $(UPF_CHECK_DIR)/check_upf.log
	@grep -q '^UPF check: PASS' $(UPF_CHECK_DIR)/check_upf.log

# Each bad case must fail the checks that it names
check-upf-bad:
	@test -n "$(UPF_BAD_CASES)" || { echo "No upf_bad_*.tcl case in tests/cases"; exit 1; }
	@mkdir -p $(UPF_CHECK_DIR)/bad
	@missed=""; \
	for case in $(UPF_BAD_CASES); do \
	  log=$(UPF_CHECK_DIR)/bad/$$(basename $$case .tcl).log; \
	  echo "Running $$case, expecting a failure"; \
	  if UPF_CASE=$$case $(UPF_SESSION) > $$log 2>&1 || ! grep -qF "Case $$case: failed" $$log; then \
	    missed="$$missed $$case"; \
	  fi; \
	  grep -E '^(FAIL|Case|UPF check)' $$log; \
	done; \
	if [ -n "$$missed" ]; then echo "Bad cases that the UPF check missed:$$missed"; exit 1; fi; \
	echo "Every bad case failed the UPF check"
