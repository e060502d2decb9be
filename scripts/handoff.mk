# Hand-off of both levels

# Final layouts and the partition views that the top was built on
HANDOFF_DIR ?= build/handoff
HANDOFF_PART_BUILD ?= build/crg_part
HANDOFF_TOP_BUILD ?= build/sutlej_crg
HANDOFF_VIEWS ?= build/abstract

HANDOFF_CORNERS := SS TT FF
PART_HANDOFF := $(HANDOFF_DIR)/crg_part
TOP_HANDOFF := $(HANDOFF_DIR)/sutlej_crg
PART_MODES := $(basename $(notdir $(filter-out %/common.sdc,$(wildcard constraints/crg_part/*.sdc))))
TOP_MODES := $(basename $(notdir $(filter-out %/common.sdc,$(wildcard constraints/sutlej_crg/*.sdc))))

# Files of each level
# The kit's extraction rules hold one corner, so one SPEF serves SS, TT and FF.
PART_HANDOFF_FILES := $(addprefix $(PART_HANDOFF)/crg_part,.gds .odb .v .spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
  $(foreach mode,$(PART_MODES),$(PART_HANDOFF)/sdc/$(mode).sdc)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/sutlej_crg,.gds .odb .v .spef .lef .upf \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
  $(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/sdc/$(mode).sdc)
HANDOFF_SOURCES := $(foreach level,$(HANDOFF_PART_BUILD) $(HANDOFF_TOP_BUILD),$(addprefix $(level)/6_final,.gds .odb .v .spef)) \
  $(HANDOFF_VIEWS)/crg_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/crg_part_$(corner).lib)

.PHONY: handoff handoff-check-views handoff-check-views-bad handoff-upf

handoff: $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_DIR)/manifest.txt
	@echo "Wrote the hand-off of crg_part and sutlej_crg to $(HANDOFF_DIR), see $(HANDOFF_DIR)/manifest.txt"

# Copy a file into the hand-off
# $(1): hand-off file, $(2): source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach ext,gds odb v spef,$(eval $(call handoff_copy,$(PART_HANDOFF)/crg_part.$(ext),$(HANDOFF_PART_BUILD)/6_final.$(ext))))
$(foreach ext,gds odb v spef,$(eval $(call handoff_copy,$(TOP_HANDOFF)/sutlej_crg.$(ext),$(HANDOFF_TOP_BUILD)/6_final.$(ext))))
$(eval $(call handoff_copy,$(PART_HANDOFF)/crg_part.lef,$(HANDOFF_VIEWS)/crg_part.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(PART_HANDOFF)/crg_part_$(corner).lib,$(HANDOFF_VIEWS)/crg_part_$(corner).lib)))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/sutlej_crg.upf,upf/sutlej_crg.upf))

# Mode constraints with the files that they source copied in
$(PART_HANDOFF)/sdc/%.sdc: constraints/crg_part/%.sdc $(wildcard constraints/crg_part/*.sdc) scripts/handoff/sdc.tcl
	tclsh scripts/handoff/sdc.tcl $< $@

$(TOP_HANDOFF)/sdc/%.sdc: constraints/sutlej_crg/%.sdc $(wildcard constraints/sutlej_crg/*.sdc) scripts/handoff/sdc.tcl
	tclsh scripts/handoff/sdc.tcl $< $@

# Top's abstract and its timing view at each corner, one corner a session
$(TOP_HANDOFF)/sutlej_crg.lef: $(HANDOFF_TOP_BUILD)/6_final.odb flow/abstract/top_lef.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	BUILD_DIR=$(HANDOFF_TOP_BUILD) VIEW_DIR=$(@D) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/sutlej_crg_lef.log flow/abstract/top_lef.tcl

$(TOP_HANDOFF)/sutlej_crg_%.lib: $(HANDOFF_TOP_BUILD)/6_final.odb $(HANDOFF_TOP_BUILD)/6_final.spef \
  $(HANDOFF_VIEWS)/crg_part_%.lib flow/abstract/liberty.tcl flow/abstract/sutlej_crg.sdc flow/sutlej_crg/gated_clocks.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	CORNER=$* VIEW_BLOCK=sutlej_crg VIEW_DIR=$(@D) BUILD_DIR=$(HANDOFF_TOP_BUILD) \
	  PARTITION_VIEWS=$(HANDOFF_VIEWS) ABSTRACT_STAGE=6_final \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/sutlej_crg_liberty_$*.log flow/abstract/liberty.tcl

$(HANDOFF_DIR)/manifest.txt: $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) scripts/handoff/manifest.sh
	scripts/handoff/manifest.sh $@ $(HANDOFF_SOURCES)

# Port paths of the top on its SS view and on its layout, in func
# Both sessions read the hand-off's constraints. The wrapper session reads
# the ports that the layout session chose.
VIEWS_CHECK := $(HANDOFF_DIR)/views_check
VIEWS_SDC := $(TOP_HANDOFF)/sdc/func.sdc
VIEWS_BAD_CASES := $(wildcard tests/cases/views_bad_*.tcl)
VIEW_SESSION = VIEW_CORNER=SS VIEW_MODE=func VIEW_SDC=$(VIEWS_SDC) VIEW_LIB=$(TOP_HANDOFF)/sutlej_crg_SS.lib \
  VIEW_NETLIST=$(TOP_HANDOFF)/sutlej_crg.v VIEW_PORTS=$(VIEWS_CHECK)/layout/result.txt VIEW_SIDE=view \
  sta -no_init -no_splash -exit -threads 1 scripts/handoff/view_timing.tcl

$(VIEWS_CHECK)/layout/result.txt: $(HANDOFF_TOP_BUILD)/6_final.odb $(HANDOFF_TOP_BUILD)/6_final.spef \
  $(HANDOFF_VIEWS)/crg_part_SS.lib $(VIEWS_SDC) scripts/handoff/view_timing.tcl
	@mkdir -p $(@D)
	@echo "Timing the top's layout at SS"
	@VIEW_CORNER=SS VIEW_MODE=func VIEW_SDC=$(VIEWS_SDC) VIEW_OUT=$(@D) VIEW_SIDE=layout \
	  BUILD_DIR=$(HANDOFF_TOP_BUILD) PARTITION_VIEWS=$(HANDOFF_VIEWS) \
	  $(OPENROAD) scripts/handoff/view_timing.tcl 2>&1 | tee $(@D)/session.log | grep --line-buffered -E '^ +[0-9]+ s' || true
	@test -f $@ || { tail -n 20 $(@D)/session.log; exit 1; }

handoff-check-views: $(VIEWS_CHECK)/layout/result.txt $(TOP_HANDOFF)/sutlej_crg_SS.lib $(TOP_HANDOFF)/sutlej_crg.v
	@echo "Timing the top's SS view in a wrapper"
	@mkdir -p $(VIEWS_CHECK)/view
	@VIEW_OUT=$(VIEWS_CHECK)/view $(VIEW_SESSION) 2>&1 | tee $(VIEWS_CHECK)/view/session.log | \
	  grep --line-buffered -E '^ +[0-9]+ s'
	@test -f $(VIEWS_CHECK)/view/result.txt || { tail -n 20 $(VIEWS_CHECK)/view/session.log; exit 1; }
	tclsh scripts/handoff/view_compare.tcl $(VIEWS_CHECK)/layout/result.txt $(VIEWS_CHECK)/view/result.txt \
	  $(VIEWS_CHECK)/views.rpt

# Each bad case must fail the comparison as the case expects
handoff-check-views-bad: $(VIEWS_CHECK)/layout/result.txt $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/sutlej_crg_$(corner).lib) \
  $(TOP_HANDOFF)/sutlej_crg.v
	@test -n "$(VIEWS_BAD_CASES)" || { echo "No views_bad_*.tcl case in tests/cases"; exit 1; }
	@failed=""; \
	for case in $(VIEWS_BAD_CASES); do \
	  out=$(VIEWS_CHECK)/bad/$$(basename $$case .tcl); \
	  mkdir -p $$out; \
	  echo "Running $$case, expecting a failure"; \
	  VIEW_CASE=$$case VIEW_OUT=$$out $(VIEW_SESSION) > $$out/session.log 2>&1; \
	  tclsh scripts/handoff/view_compare.tcl $(VIEWS_CHECK)/layout/result.txt $$out/result.txt \
	    $$out/views.rpt > $$out/compare.log 2>&1 || failed="$$failed $$case"; \
	  grep -E '^(Case|PASS,|FAIL,)' $$out/compare.log; \
	done; \
	if [ -n "$$failed" ]; then echo "Bad cases that the comparison missed:$$failed"; exit 1; fi; \
	echo "Every bad case failed the comparison"

# Read the power intent into the top's database
handoff-upf: $(HANDOFF_TOP_BUILD)/6_final.odb $(TOP_HANDOFF)/sutlej_crg.upf
	@mkdir -p $(HANDOFF_DIR)/logs
	BUILD_DIR=$(HANDOFF_TOP_BUILD) UPF_FILE=$(TOP_HANDOFF)/sutlej_crg.upf \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/upf.log scripts/handoff/upf.tcl
