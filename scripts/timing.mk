# Flat timing and clock checks of both levels

TIMING_MK := $(lastword $(MAKEFILE_LIST))

# Final netlists and parasitics of both levels
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
TIMING_TOP_NETLIST ?= build/sutlej_crg/6_final.v
TIMING_PART_NETLIST ?= build/crg_part/6_final.v
TIMING_TOP_SPEF ?= build/sutlej_crg/6_final.spef
TIMING_PART_SPEF ?= build/crg_part/6_final.spef
TIMING_DIR ?= build/checks

# Database of the top and Liberty views of the partition
# The port reference registers are chosen on the top alone, as in its own
# sign-off run.
TIMING_TOP_DB ?= build/sutlej_crg/6_final.odb
TIMING_PART_VIEWS ?= build/abstract

# Sessions side by side and threads in each
# A flat session took about 4 GB and three minutes on the placed design with
# a trial clock tree.
TIMING_JOBS ?= 1
TIMING_THREADS ?= 2

FLAT_MODES := func pair_off shift mbist
FLAT_CORNERS := SS FF
CLOCK_CORNERS := SS TT FF
FLAT_DIRS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TIMING_DIR)/flat_timing/$(mode)_$(corner)))
CLOCK_DIRS := $(foreach corner,$(CLOCK_CORNERS),$(TIMING_DIR)/clocks/$(corner))
FLAT_BAD_DIRS := $(patsubst tests/cases/%.tcl,$(TIMING_DIR)/flat_timing_bad/%,$(wildcard tests/cases/flat_bad_*.tcl))
CLOCK_BAD_DIRS := $(patsubst tests/cases/%.tcl,$(TIMING_DIR)/clocks_bad/%,$(wildcard tests/cases/clocks_bad_*.tcl))

TIMING_STA = sta -no_init -no_splash -exit -threads $(TIMING_THREADS)
TIMING_INPUTS = TOP_NETLIST=$(TIMING_TOP_NETLIST) PART_NETLIST=$(TIMING_PART_NETLIST) \
  TOP_SPEF=$(TIMING_TOP_SPEF) PART_SPEF=$(TIMING_PART_SPEF)

# Mode and corner of a session folder such as pair_off_SS
session_corner = $(lastword $(subst _, ,$(1)))
session_mode = $(patsubst %_$(call session_corner,$(1)),%,$(1))

# Run one session, showing its progress and keeping its log
# A session's status is kept in its result, so that every session runs and
# the summary judges them all.
# $(1): script, $(2): mode, $(3): corner, $(4): case or empty, $(5): port
# reference file or empty
define timing_session
	@mkdir -p $(@D)
	@echo "$(@D): started"
	@TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_CASE=$(4) PORT_REFERENCE=$(5) TIMING_OUT=$(@D) $(TIMING_INPUTS) \
	  $(TIMING_STA) $(1) 2>&1 | tee $(@D)/session.log | \
	  grep --line-buffered -E '^ *[0-9]+ s|^(PASS|FAIL)|^Case' | sed -u 's|^|$(notdir $(@D)): |'
endef

.PHONY: check-flat-timing check-flat-timing-bad check-clocks check-clocks-bad timing-force

# Keep the port references, which make would delete as intermediate files
.PRECIOUS: $(TIMING_DIR)/flat_timing/%/port_reference.txt

# Choose the port reference registers on the top alone
# The top's own constraints choose them, with the partitions as blocks, so
# that the flat session counts the port budgets from the same registers. A
# failed session leaves no file, and the flat session then fails.
$(TIMING_DIR)/flat_timing/%/port_reference.txt: timing-force
	@mkdir -p $(@D)
	@echo "$(@D): port reference started"
	@TIMING_MODE=$(call session_mode,$*) TIMING_CORNER=$(call session_corner,$*) TIMING_OUT=$(@D) \
	  TOP_DB=$(TIMING_TOP_DB) TOP_SPEF=$(TIMING_TOP_SPEF) PART_VIEWS=$(TIMING_PART_VIEWS) \
	  openroad -no_init -no_splash -exit -threads $(TIMING_THREADS) scripts/timing/port_reference.tcl 2>&1 | \
	  tee $(@D)/port_reference.log | grep --line-buffered -E '^(PASS|FAIL)' | sed -u 's|^|$*: |'

$(TIMING_DIR)/flat_timing/%/result.txt: $(TIMING_DIR)/flat_timing/%/port_reference.txt timing-force
	$(call timing_session,scripts/timing/flat_timing.tcl,$(call session_mode,$*),$(call session_corner,$*),,$(@D)/port_reference.txt)

$(TIMING_DIR)/clocks/%/result.txt: timing-force
	$(call timing_session,scripts/timing/clocks.tcl,func,$*,)

# Bad cases run in func at SS
$(TIMING_DIR)/flat_timing_bad/%/result.txt: $(TIMING_DIR)/flat_timing/func_SS/port_reference.txt timing-force
	$(call timing_session,scripts/timing/flat_timing.tcl,func,SS,tests/cases/$*.tcl,$<)

$(TIMING_DIR)/clocks_bad/%/result.txt: timing-force
	$(call timing_session,scripts/timing/clocks.tcl,func,SS,tests/cases/$*.tcl)

# Every mode of the top at SS and FF, flat across the partitions
check-flat-timing:
	@echo "Flat timing: $(words $(FLAT_DIRS)) sessions, $(TIMING_JOBS) at a time"
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -j $(TIMING_JOBS) $(addsuffix /result.txt,$(FLAT_DIRS))
	@tclsh scripts/timing/summary.tcl "Flat timing of sutlej_crg with crg_part" \
	  $(TIMING_DIR)/flat_timing/flat_timing.rpt $(FLAT_DIRS)

# Clock insertion and skew at every corner in func
check-clocks:
	@echo "Clock check: $(words $(CLOCK_DIRS)) sessions, $(TIMING_JOBS) at a time"
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -j $(TIMING_JOBS) $(addsuffix /result.txt,$(CLOCK_DIRS))
	@tclsh scripts/timing/summary.tcl "Clock insertion and skew of sutlej_crg (ps)" \
	  $(TIMING_DIR)/clocks/clocks.rpt $(CLOCK_DIRS)

# Each bad case must fail its check with the failures that the case expects
check-flat-timing-bad:
	@echo "Flat timing bad cases: $(notdir $(FLAT_BAD_DIRS))"
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -j $(TIMING_JOBS) $(addsuffix /result.txt,$(FLAT_BAD_DIRS))
	@tclsh scripts/timing/summary.tcl -bad "Flat timing bad cases" \
	  $(TIMING_DIR)/flat_timing_bad/cases.rpt $(FLAT_BAD_DIRS)

check-clocks-bad:
	@echo "Clock check bad cases: $(notdir $(CLOCK_BAD_DIRS))"
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -j $(TIMING_JOBS) $(addsuffix /result.txt,$(CLOCK_BAD_DIRS))
	@tclsh scripts/timing/summary.tcl -bad "Clock check bad cases" \
	  $(TIMING_DIR)/clocks_bad/cases.rpt $(CLOCK_BAD_DIRS)

timing-force:
