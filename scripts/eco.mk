# Revision 2 of the top as a metal-only ECO

# The base top's final database stays as the flow built it. The patch in
# eco/ is applied to a copy of the sources, whose synthesis is the netlist
# that the ECO's sign-off compares with. The ECO stage rewires spare cells
# of the base in the metal layers and writes the ECO top's layout.
ECO_PATCH := eco/revision_2.patch
ECO_SOURCE := build/eco/src
ECO_DIR := build/sutlej_crg_eco
ECO_BASE := build/sutlej_crg
ECO_ENV = BLOCK=sutlej_crg BLOCK_DIR=flow/sutlej_crg_eco BUILD_DIR=$(ECO_DIR) ECO_SOURCE=$(ECO_SOURCE)
ECO_SPARE_GATES = $(shell sed -n 's/^ *{[a-z0-9_]* \([A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]*\)}$$/\1/p' flow/sutlej_crg/spare.tcl | \
  grep -v -e '^TIE' -e 'DFF' -e '^SDF' | sort -u)
ECO_KIT_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_*.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz)

.PHONY: eco-source synth-eco eco-top gds-eco eco-patch-modes

eco-source: $(ECO_SOURCE)/.patched
synth-eco: $(ECO_DIR)/1_synth.v
eco-top: $(ECO_DIR)/6_final.odb
gds-eco: $(ECO_DIR)/6_final.gds

# Patch a copy of the sources
# The copy is made afresh and synchronized by content, so that an unchanged
# file keeps its date and nothing downstream is redone.
$(ECO_SOURCE)/.patched: FORCE
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	@cp -r rtl tb doc $(ECO_SOURCE).new/
	@patch -s -p1 -d $(ECO_SOURCE).new < $(ECO_PATCH)
	@rsync -rc --delete --exclude .patched $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_SOURCE).new
	@sha256sum $(ECO_PATCH) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
	@echo "Patched a copy of the sources in $(ECO_SOURCE) with $(ECO_PATCH)"

# Synthesize the patched RTL
$(ECO_DIR)/stamps/1_synth.sha: $(ECO_SOURCE)/.patched $(ABSTRACT_FILES) FORCE
	@$(ECO_ENV) tclsh flow/lib/stamp.tcl 1_synth $@

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/1_synth.sha
	$(ECO_ENV) $(YOSYS) -q -l $(ECO_DIR)/logs/1_synth.log -c flow/lib/synth.tcl

# Map the patch logic to the kinds of spare gates
$(ECO_DIR)/spare_gates.lib: flow/sutlej_crg/spare.tcl eco/spare_liberty.py
	@mkdir -p $(ECO_DIR)/logs
	python3 eco/spare_liberty.py $@ $(ECO_SPARE_GATES) -- $(ECO_KIT_LIBS)

$(ECO_DIR)/patch.json: eco/revision_2_logic.v $(ECO_DIR)/spare_gates.lib
	@mkdir -p $(ECO_DIR)/logs
	$(YOSYS) -q -l $(ECO_DIR)/logs/patch.log -p "read_verilog eco/revision_2_logic.v; \
	  synth -top revision_2_logic -flatten; abc -liberty $(ECO_DIR)/spare_gates.lib; opt_clean; \
	  stat -liberty $(ECO_DIR)/spare_gates.lib; write_verilog -noattr $(ECO_DIR)/patch.v; write_json $@"

# Rewire the spares of the base's final database
$(ECO_DIR)/stamps/eco.sha: $(ECO_BASE)/6_final.odb $(ECO_DIR)/patch.json FORCE
	@mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs
	@sha256sum $(ECO_BASE)/6_final.odb $(ECO_DIR)/patch.json eco/revision_2.tcl eco/route.tcl \
	  eco/def_hold.py eco/apply_wires.py eco/check.tcl eco/route_patch.sh eco/finish.tcl flow/lib/common.tcl \
	  flow/lib/platform.tcl flow/sutlej_crg/setup.tcl flow/sutlej_crg_eco/setup.tcl \
	  constraints/sutlej_crg/*.sdc flow/sutlej_crg/gated_clocks.sdc $(ABSTRACT_FILES) | \
	  sha256sum > $@.new
	@cmp -s $@.new $@ || { mv $@.new $@; echo "eco: inputs changed"; }
	@rm -f $@.new

# Three steps: rewire the spares in the base's database, route the touched
# nets in rounds (a scratch session that holds every other net fixed, the
# wires given to the database, a rule check of their area), and write the
# final files
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/eco.sha
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/logs/eco.log eco/revision_2.tcl
	$(ECO_ENV) OPENROAD="$(OPENROAD)" OPENROAD_PYTHON="$(OPENROAD_PYTHON)" sh eco/route_patch.sh
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/logs/eco_finish.log eco/finish.tcl

$(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb
	@test -f $@

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/lib/gds.tcl build/crg_part/6_final.gds
	$(ECO_ENV) tclsh flow/lib/gds.tcl > $(ECO_DIR)/logs/6_final_gds.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }

# Folder in which the own checks read the ECO top
# It links every file of the project but the sources, which come from the
# patched copy, and its build folder shows the ECO top as sutlej_crg, with
# the base's files where the ECO has none (its floorplan, for the bumps).
# The checks run there with CHECKS_ONLY=1, so that no layout is rebuilt.
ECO_TREE := build/eco/tree
ECO_TREE_SOURCES := rtl tb doc

.PHONY: eco-tree
eco-tree: $(ECO_SOURCE)/.patched
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)/build/sutlej_crg
	@for entry in $$(ls -A | grep -v -x -e build -e .git $(addprefix -e ,$(ECO_TREE_SOURCES))); do \
	  ln -s $(CURDIR)/$$entry $(ECO_TREE)/$$entry; \
	done
	@for entry in $(ECO_TREE_SOURCES); do ln -s $(CURDIR)/$(ECO_SOURCE)/$$entry $(ECO_TREE)/$$entry; done
	@for entry in crg_part abstract; do ln -s $(CURDIR)/build/$$entry $(ECO_TREE)/build/$$entry; done
	@for file in $(ECO_DIR)/* $(ECO_BASE)/*; do \
	  [ -e $(ECO_TREE)/build/sutlej_crg/$$(basename $$file) ] || ln -s $(CURDIR)/$$file $(ECO_TREE)/build/sutlej_crg/; \
	done
	@echo "Linked the ECO top into $(ECO_TREE)"

# Picture of the patch: the touched nets' wires over the cells around them,
# the used spares filled (runs/img/sutlej_crg_eco_patch.png)
ECO_IMAGE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_DFF*.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef) \
  build/abstract/crg_part.lef
.PHONY: eco-image
eco-image: $(ECO_DIR)/6_final.def eco/patch_image.py
	$(PYTHON_EXE) eco/patch_image.py $(ECO_DIR)/6_final.def $(ECO_DIR)/eco_touched.txt $(ECO_DIR)/eco_spares.txt \
	  runs/img/sutlej_crg_eco_patch.png $(ECO_IMAGE_LEFS)

# Slack of the patched paths in each of the top's four modes, read from the
# ECO top's final layout as it stands (pair_off is not among the modes that
# eco/finish.tcl times)
eco-patch-modes:
	@test -f $(ECO_DIR)/6_final.odb -a -f $(ECO_DIR)/6_final.spef || { echo "eco-patch-modes: no ECO layout in $(ECO_DIR)"; exit 1; }
	$(ECO_ENV) $(OPENROAD) -log $(ECO_DIR)/logs/patch_modes.log eco/patch_modes.tcl
