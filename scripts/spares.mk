# Spare cell check of both levels

# The final databases are not prerequisites, so that a missing one fails the
# check instead of starting a layout run. Give SPARES_PART_ODB and
# SPARES_TOP_ODB to check other databases, and SPARES_ECO=1 for a top whose
# spares an ECO has used.
SPARES_PART_ODB ?= build/crg_part/6_final.odb
SPARES_TOP_ODB ?= build/sutlej_crg/6_final.odb
SPARES_ECO ?=
SPARES_DIR ?= build/checks/spares
SPARES_BAD_CASES := $(wildcard tests/cases/spares_bad_*.tcl)
spares_odb = case $(1) in crg_part) odb=$(SPARES_PART_ODB);; *) odb=$(SPARES_TOP_ODB);; esac
spares_session = SPARES_LEVEL=$(1) SPARES_ODB=$$odb \
  openroad -exit -no_init -no_splash -threads 1 scripts/spares/check_spares.tcl

.PHONY: check-spares check-spares-bad

check-spares:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	for level in crg_part sutlej_crg; do \
	  log=$(SPARES_DIR)/$$level.log; \
	  echo "Spare check of $$level"; \
	  $(call spares_odb,$$level); \
	  SPARES_ECO=$(SPARES_ECO) $(call spares_session,$$level) > $$log 2>&1; \
	  grep -E '^(PASS|FAIL|  |Spare check|crg_part|sutlej_crg)' $$log; \
	  grep -q '^Spare check: PASS' $$log || status=1; \
	done; \
	exit $$status

# Each bad case names its level and the lines that its failure must print
check-spares-bad:
	@test -n "$(SPARES_BAD_CASES)" || { echo "No spares_bad_*.tcl case in tests/cases"; exit 1; }
	@mkdir -p $(SPARES_DIR)/bad
	@missed=""; \
	for case in $(SPARES_BAD_CASES); do \
	  log=$(SPARES_DIR)/bad/$$(basename $$case .tcl).log; \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  echo "Running $$case on $$level, expecting a failure"; \
	  case " crg_part sutlej_crg " in *" $$level "*) ;; *) echo "$$case names no level"; missed="$$missed $$case"; continue;; esac; \
	  $(call spares_odb,$$level); \
	  if SPARES_ECO= SPARES_CASE=$$case $(call spares_session,$$level) > $$log 2>&1; then \
	    echo "$$case: the check passed"; missed="$$missed $$case"; continue; \
	  fi; \
	  grep -E '^(FAIL|Spare check)' $$log; \
	  if ! grep -q '^# expect: ' $$case; then echo "$$case: no expect line"; missed="$$missed $$case"; continue; fi; \
	  absent=$$(sed -n 's/^# expect: //p' $$case | while IFS= read -r text; do grep -qF -- "$$text" $$log || printf "'%s' " "$$text"; done); \
	  if [ -n "$$absent" ]; then \
	    echo "$$case: the log has no $$absent"; missed="$$missed $$case"; \
	  else \
	    echo "$$case: failed with every expected line"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "Bad cases that the spare check missed:$$missed"; exit 1; fi; \
	echo "Every bad case failed the spare check"
