# Sutlej-CRG implementation

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export THREADS ?= 8
export SDC_FILES
export SYNTH_PARAMS

YOSYS := yosys
OPENROAD = openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -no_splash

.PHONY: model check-floorplan check-floorplan-bad FORCE
.NOTINTERMEDIATE:

# Targets of a hardened block: short name, design name
# The picture is cut to 64 colours, which keeps it small for the documents.
define block_targets
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) ci-$(1) image-$(1)
synth-$(1): build/$(2)/1_synth.v
floorplan-$(1): build/$(2)/2_floorplan.odb
place-$(1): build/$(2)/3_place.odb
cts-$(1): build/$(2)/4_cts.odb
route-$(1): build/$(2)/5_2_route.odb
eco-$(1): build/$(2)/5_3_eco.odb
final-$(1): build/$(2)/6_final.odb
gds-$(1): build/$(2)/6_final.gds
ci-$(1): build/$(2)/3_place.odb
	BLOCK=$(2) $(OPENROAD) -log build/$(2)/logs/ci_check.log flow/lib/ci_check.tcl
image-$(1): build/$(2)/3_place.odb build/$(2)/6_final.odb
	BLOCK=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/image.tcl
	BLOCK=$(2) IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/lib/image.tcl
	magick build/$(2)/$(2)_3_place.png -resize 800x -colors 64 runs/img/$(2)_place.png
	magick build/$(2)/$(2)_6_final.png -resize 800x -colors 64 runs/img/$(2)_final.png
	@echo "Wrote runs/img/$(2)_place.png and $(2)_final.png"
endef
$(eval $(call block_targets,part,crg_part))
$(eval $(call block_targets,top,sutlej_crg))

# Stages, each redone when the stamp of its inputs changes
# CHECKS_ONLY=1 leaves the stages out, so that the own checks read layouts
# that another folder holds and never rebuild them.
ifneq ($(CHECKS_ONLY),1)
build/%/stamps/1_synth.sha: FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 1_synth $@

build/%/1_synth.v: build/%/stamps/1_synth.sha
	BLOCK=$* $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/lib/synth.tcl

build/%/stamps/2_floorplan.sha: build/%/1_synth.v FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 2_floorplan $@

build/%/2_floorplan.odb: build/%/stamps/2_floorplan.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/2_floorplan.log flow/lib/floorplan.tcl

build/%/stamps/3_place.sha: build/%/2_floorplan.odb FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 3_place $@

build/%/3_place.odb: build/%/stamps/3_place.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/3_place.log flow/lib/place.tcl

build/%/stamps/4_cts.sha: build/%/3_place.odb FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 4_cts $@

build/%/4_cts.odb: build/%/stamps/4_cts.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/4_cts.log flow/lib/cts.tcl

build/%/stamps/5_1_grt.sha: build/%/4_cts.odb FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 5_1_grt $@

build/%/5_1_grt.odb: build/%/stamps/5_1_grt.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/5_1_grt.log flow/lib/route.tcl

build/%/stamps/5_2_route.sha: build/%/5_1_grt.odb FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 5_2_route $@

build/%/5_2_route.odb: build/%/stamps/5_2_route.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/5_2_route.log flow/lib/detail_route.tcl

build/%/stamps/5_3_eco.sha: build/%/5_2_route.odb FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 5_3_eco $@

build/%/5_3_eco.odb: build/%/stamps/5_3_eco.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/5_3_eco.log flow/lib/eco.tcl

build/%/stamps/6_final.sha: build/%/5_3_eco.odb FORCE
	@BLOCK=$* tclsh flow/lib/stamp.tcl 6_final $@

build/%/6_final.odb: build/%/stamps/6_final.sha
	BLOCK=$* $(OPENROAD) -log build/$*/logs/6_final.log flow/lib/final.tcl

# The netlist, DEF and SPEF come with the final database
build/%/6_final.v build/%/6_final.def build/%/6_final.spef: build/%/6_final.odb
	@test -f $@

build/%/6_final.gds: build/%/6_final.def flow/lib/gds.tcl
	BLOCK=$* tclsh flow/lib/gds.tcl > build/$*/logs/6_final_gds.log 2>&1 || { tail -20 build/$*/logs/6_final_gds.log; exit 1; }
endif

# Hand-off views of the partition, one corner a session
# They come from the final layout. CI, which stops at placement, takes them
# from the placed partition with ABSTRACT_STAGE=3_place.
.PHONY: views-part ir-top
export ABSTRACT_STAGE ?= 6_final
ABSTRACT_FILES := build/abstract/crg_part.lef build/abstract/crg_part_SS.lib \
  build/abstract/crg_part_TT.lib build/abstract/crg_part_FF.lib build/abstract/crg_part_power.tcl
views-part: $(ABSTRACT_FILES)

build/abstract/crg_part.lef: build/crg_part/$(ABSTRACT_STAGE).odb flow/abstract/lef.tcl
	@mkdir -p build/abstract/logs
	$(OPENROAD) -log build/abstract/logs/lef.log flow/abstract/lef.tcl

build/abstract/crg_part_%.lib: build/crg_part/$(ABSTRACT_STAGE).odb flow/abstract/liberty.tcl flow/abstract/crg_part.sdc
	@mkdir -p build/abstract/logs
	CORNER=$* $(OPENROAD) -log build/abstract/logs/liberty_$*.log flow/abstract/liberty.tcl

build/abstract/crg_part_power.tcl: build/crg_part/$(ABSTRACT_STAGE).odb flow/abstract/power.tcl flow/abstract/crg_part.sdc
	@mkdir -p build/abstract/logs
	$(OPENROAD) -log build/abstract/logs/power.log flow/abstract/power.tcl

# The top reads the partition's views from synthesis on, and its layout
build/sutlej_crg/stamps/1_synth.sha: $(ABSTRACT_FILES)
build/sutlej_crg/6_final.gds: build/crg_part/6_final.gds

# Static IR drop of the top's floorplan grid, fed at its bumps
ir-top: build/sutlej_crg/2_floorplan.odb
	BLOCK=sutlej_crg $(OPENROAD) -log build/sutlej_crg/logs/2_floorplan_ir.log flow/sutlej_crg/ir.tcl

# Floorplan and scan targets of the placed partition
check-floorplan: build/crg_part/3_place.odb
	BLOCK=crg_part $(OPENROAD) scripts/check_floorplan.tcl

# Each bad case must make the check fail where the case says
check-floorplan-bad: build/crg_part/3_place.odb
	@for case in tests/cases/floorplan_bad_*.tcl; do \
	  echo "Running $$case, expecting a failure"; \
	  if BLOCK=crg_part FLOORPLAN_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "$$case: the check passed a bad floorplan"; exit 1; \
	  fi; \
	done; \
	echo "Every bad floorplan failed the check"

# Continuous integration
# The sources' runs and the partition's flow are independent, so they run side
# by side on about eight cores: two for each sources run and four for the
# flow. Each step writes its own log under build/ci.
CI_JOBS := 4
CI_THREADS := 4
CI_SIGNOFF := signoff run -j 2
CI_SOURCES_SIGNOFF := signoff run -j 4
CI_SOURCES := lock,design,bench,mutants,coverage
CI_STEPS := ci-sources-part ci-sources-top ci-place-part ci-floorplan ci-early-part ci-early-top ci-register-names
.PHONY: ci $(CI_STEPS)

# Run a step with its output in its log, and show the log's end if it fails
# A step's command holds no literal comma, which would split the argument.
define ci_step
	@mkdir -p build/ci
	@echo "ci: $@ started"
	@start=$$(date +%s); \
	if { $(1); } > build/ci/$@.log 2>&1; then \
	  echo "ci: $@ passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 build/ci/$@.log; \
	  echo "ci: $@ FAILED after $$(( $$(date +%s) - start )) s, see build/ci/$@.log"; \
	  exit 1; \
	fi
endef

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) THREADS=$(CI_THREADS) $(CI_STEPS); \
	status=$$?; \
	echo "ci: finished with status $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-sources-part:
	$(call ci_step,$(CI_SOURCES_SIGNOFF) signoff/crg_part.toml --only $(CI_SOURCES) --out build/signoff_ci/crg_part)

ci-sources-top:
	$(call ci_step,$(CI_SOURCES_SIGNOFF) signoff/sutlej_crg.toml --only $(CI_SOURCES) --out build/signoff_ci/sutlej_crg)

ci-place-part:
	$(call ci_step,$(MAKE) --no-print-directory ci-part)

ci-floorplan: ci-place-part
	$(call ci_step,$(MAKE) --no-print-directory check-floorplan check-floorplan-bad)

ci-early-part: ci-place-part
	$(call ci_step,$(CI_SIGNOFF) signoff/crg_part.toml --early build/crg_part/3_place.odb --out build/signoff_ci/crg_part.early)

ci-early-top: ci-place-part
	$(call ci_step,$(MAKE) --no-print-directory ABSTRACT_STAGE=3_place synth-top && \
	  $(CI_SIGNOFF) signoff/sutlej_crg.toml --early build/sutlej_crg/1_synth.v --out build/signoff_ci/sutlej_crg.early)

# Every flop of both synthesized netlists carries an RTL register name
ci-register-names: ci-early-top
	$(call ci_step,$(MAKE) --no-print-directory REGISTER_NAMES_STAGES=1_synth check-register-names check-register-names-bad)

model:
	$(MAKE) -C model

# Full sign-off
# The partition is built to GDS first, with its views. Its sign-off run then
# goes beside the top's layout, in the lane "early" at SIGNOFF_EARLY_THREADS.
# The other steps run in five lanes side by side, one step after another in
# each lane, once the top's layout and bump list stand: the top's sign-off
# run, which also waits for the early lane since its levels check reads the
# partition's run, and the own checks in four lanes that share no files and
# read no sign-off run. Every step runs even when an earlier one fails, and
# the summary lists each failed step. Each step's output is kept in
# build/signoff_steps.
SIGNOFF_LANES := signoff power_off simulation structure timing
SIGNOFF_LANE_early := signoff-part-run
SIGNOFF_LANE_signoff := signoff-top
SIGNOFF_LANE_power_off := check-clamps check-clamps-bad
SIGNOFF_LANE_simulation := check-fourstate check-fourstate-bad check-bist check-bist-bad
SIGNOFF_LANE_structure := check-scan check-scan-bad check-register-names check-register-names-bad \
  check-upf check-upf-bad check-utilization check-utilization-bad check-spares check-spares-bad
SIGNOFF_LANE_timing := check-ir check-ir-bad check-flat-timing check-flat-timing-bad \
  check-clocks check-clocks-bad
SIGNOFF_STEPS_DIR := build/signoff_steps

# Threads of each own check beside the sign-off runs, which take THREADS,
# and of the partition's sign-off run beside the top's layouts
SIGNOFF_CHECK_THREADS ?= 2
SIGNOFF_EARLY_THREADS ?= 6
.PHONY: signoff signoff-part signoff-top layouts

layouts: gds-part views-part gds-top

# Give SIGNOFF_ARGS=--record to renew the run table's figures
SIGNOFF_ARGS ?=
signoff-part: gds-part
	@$(MAKE) --no-print-directory signoff-part-run

# The partition's run alone, for the lane beside the top's layouts, whose
# make already checks the partition's stamps
.PHONY: signoff-part-run
signoff-part-run:
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/crg_part.toml

signoff-top: gds-top
	signoff run -j $(THREADS) $(SIGNOFF_ARGS) signoff/sutlej_crg.toml

signoff:
	@lanes="$(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane)))"; \
	for step in $(OWN_CHECKS); do \
	  case " $$lanes " in *" $$step "*) ;; *) echo "signoff: $$step is in no lane"; exit 1;; esac; \
	done
	@$(MAKE) --no-print-directory gds-part views-part
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) --no-print-directory -j $(words early $(SIGNOFF_LANES)) SIGNOFF_LANES_RUN=1 \
	  $(foreach lane,early $(SIGNOFF_LANES),$(SIGNOFF_STEPS_DIR)/$(lane).lane)
	@failed=$$(cat $(SIGNOFF_STEPS_DIR)/*.failed 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: FAILED: $$failed"; exit 1; fi; \
	echo "signoff: every step ran without an error; a level is signed off only where signoff printed SIGNOFF PASS"

# Order of the lanes within the make that runs them all
ifdef SIGNOFF_LANES_RUN
.PHONY: signoff-top-layout
signoff-top-layout:
	@$(MAKE) --no-print-directory gds-top
	@$(MAKE) --no-print-directory signoff/sutlej_crg.bumps.toml
$(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_STEPS_DIR)/$(lane).lane): signoff-top-layout
$(SIGNOFF_STEPS_DIR)/signoff.lane: $(SIGNOFF_STEPS_DIR)/early.lane
endif

# Run one lane's steps in order
$(SIGNOFF_STEPS_DIR)/%.lane:
	@for step in $(SIGNOFF_LANE_$*); do \
	  echo "signoff: $$step started at $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory CHECK_NETLIST=$(FINAL_NETLIST) \
	      $(if $(filter signoff,$*),,THREADS=$(if $(filter early,$*),$(SIGNOFF_EARLY_THREADS),$(SIGNOFF_CHECK_THREADS))) \
	      $$step > $(SIGNOFF_STEPS_DIR)/$$step.log 2>&1; then \
	    result="ran without an error"; \
	  else \
	    result="FAILED"; echo $$step >> $(SIGNOFF_STEPS_DIR)/$*.failed; \
	  fi; \
	  grep -h "^SIGNOFF " $(SIGNOFF_STEPS_DIR)/$$step.log | sed 's/^/signoff: /'; \
	  echo "signoff: $$step ended at $$(date -u +%H:%M:%S), $$result"; \
	done; \
	touch $@

# The project's own sign-off scripts, each with the bad case that must fail it
# The Icarus checks read the top's final netlist here.
OWN_CHECKS = check-fourstate check-fourstate-bad check-clamps check-clamps-bad \
  check-scan check-scan-bad check-ir check-ir-bad check-utilization check-utilization-bad \
  check-flat-timing check-flat-timing-bad check-clocks check-clocks-bad check-upf check-upf-bad \
  check-bist check-bist-bad check-register-names check-register-names-bad check-spares check-spares-bad
FINAL_NETLIST := build/sutlej_crg/6_final.v
include scripts/checks.mk
include scripts/scan.mk
include scripts/ir.mk
include scripts/timing.mk
include scripts/upf.mk
include scripts/report.mk
include scripts/handoff.mk
include scripts/spares.mk

FORCE:
