# RTL change on the routed layout (run r24)
# The routed layout is built from rtl/ as it stands (run r21's RTL). The RTL, model and bench
# changes since then are the patch eco/r24-stall-flush.patch, which is applied to a copy in
# $(ECO_DIR)/src. That copy is synthesized, its bench vectors are made there, and the routed
# database of the hold-chain stage ($(FLOW_DIR)/eco.odb) takes the change by edits
# (flow/rtl_change.tcl, scripts/rtl_change.py). signoff/gannat_cpr_eco.toml signs off the
# result, with a frozen table against the routed database it starts from.

ECO_DIR := build/eco
ECO_PATCH := eco/r24-stall-flush.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.v tests/stimulus.py tests/README.rst tests/cases/*.toml)) design.json
ECO_CASES = $(sort $(basename $(notdir $(wildcard $(ECO_DIR)/src/tests/cases/*.toml))))

.PHONY: eco-source eco-vectors eco-synth eco-route eco-gds eco-image eco-layout

eco-source: $(ECO_DIR)/design.json
eco-vectors: $(ECO_DIR)/vectors.done
eco-synth: $(ECO_DIR)/synth.v
eco-route: $(ECO_DIR)/final.odb
eco-gds: $(ECO_DIR)/final.gds
eco-image: $(ECO_DIR)/final.png
eco-layout: eco-synth eco-route eco-gds eco-image

# Patched copy of the sources
# The bench of the copy reads its vectors from $(ECO_DIR)/src/build/vectors, and the copy's
# design.json names its files from the project's root.
$(ECO_DIR)/source.sha: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha
	@echo "eco: sources patched with $(ECO_PATCH)"
	@rm -rf $(ECO_DIR)/src
	@mkdir -p $(ECO_DIR)/src/tests
	cp -r rtl model tb $(ECO_DIR)/src/
	cp -r tests/stimulus.py tests/README.rst tests/cases $(ECO_DIR)/src/tests/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO_DIR)/src < $(ECO_PATCH)
	$(PYTHON) -c "import json, sys; d = json.load(open('design.json')); p = '$(ECO_DIR)/src/'; \
	  d['files'] = [p + f for f in d['files']]; d['bench']['files'] = [p + f for f in d['bench']['files']]; \
	  d['bench']['data'] = [p + 'build/vectors']; d['model'] = p + d['model']; \
	  json.dump(d, open('$@', 'w'), indent=2); print(file=open('$@', 'a'))"

# Bench vectors of the patched copy, made inside it
$(ECO_DIR)/vectors.done: $(ECO_DIR)/design.json
	@echo "eco: vectors of the patched bench"
	@rm -f $@
	cd $(ECO_DIR)/src && for case in $(ECO_CASES); do \
	  $(PYTHON) tests/stimulus.py $$case && $(PYTHON) -m model.vectors $$case || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the netlist that the sign-off compares the layout with
$(ECO_DIR)/synth.sha: flow/synth.tcl $(ECO_DIR)/source.sha $(ECO_DIR)/design.json FORCE
	$(stamp)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.sha
	@echo "eco: synthesis of the patched RTL"
	@rm -f $@
	RTL_FILES="$(addprefix $(ECO_DIR)/src/,$(RTL_FILES))" FLOW_DIR=$(ECO_DIR) yosys -q -l $(ECO_DIR)/synth.log -c flow/synth.tcl

# Edits on the routed database
# The edits come from scripts/rtl_change.py, which reads the routed netlist. The new cells
# are legalized alone, and the nets whose pins changed or moved are routed again. The stage
# writes eco.odb in $(ECO_DIR), which the final stage reads there.
$(ECO_DIR)/change.sha: flow/rtl_change.tcl scripts/rtl_change.py flow/route_repair_route.tcl flow/eco_common.tcl \
  flow/route_retry.tcl flow/detail_route_common.tcl flow/supplies.tcl flow/checks.tcl $(LIB_SLOW) $(FLOW_DIR)/eco.odb \
  $(FLOW_DIR)/scan_chains.txt FORCE
	$(stamp)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/change.sha
	@echo "eco: RTL change on the routed layout"
	@rm -f $@
	set -o pipefail; CHANGE_BASE=$(FLOW_DIR)/eco.odb CHANGE_CHAINS=$(FLOW_DIR)/scan_chains.txt FLOW_DIR=$(ECO_DIR) PYTHON=$(PYTHON) \
	  $(OPENROAD) flow/rtl_change.tcl 2>&1 \
	  | tee $(ECO_DIR)/rtl_change.log
	set -o pipefail; CHANGE_STAGE=rtl_change CHANGE_OUTPUT=eco.odb FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/route_repair_route.tcl 2>&1 \
	  | tee $(ECO_DIR)/rtl_change_route.log
	test -f $@

# Fill, netlists, SPEF and timing of the changed layout
$(ECO_DIR)/rcx_patterns.rules: $(FLOW_DIR)/rcx_patterns.rules
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/final.sha: flow/final.tcl $(ROUTE_SETUP) constraints/func.sdc $(LIB_FAST) $(SRAM_RUN_LIBS) $(ECO_DIR)/rcx_patterns.rules \
  $(ECO_DIR)/eco.odb FORCE
	$(stamp)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha
	@echo "eco: fill and extraction"
	@rm -f $@
	set -o pipefail; FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_DIR)/final.log

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_pg.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

# GDS, with the technology file beside the DEF, since KLayout counts its LEF paths from there
# The paths are taken between the folders' real locations, because the system resolves a
# link in the build folder before it counts the steps up.
$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/sky130hd.lyp
	@mkdir -p $(@D)
	lefs=""; for lef in $(TECH_LEF) $(CELL_LEF) $(SRAM_RUN_LEFS); do \
	  lefs="$$lefs<lef-files>$$(realpath -m --relative-to=$(@D) $$lef)</lef-files>"; \
	done; \
	sed "s|<lef-files>.*</lef-files>|$$lefs|" $< > $@
	cp $(PLATFORM_DIR)/sky130hd.lyp $(@D)/sky130hd.lyp

$(ECO_DIR)/gds.sha: flow/stream_gds.py $(ECO_DIR)/klayout.lyt $(SRAM_RUN_LEFS) $(CELL_GDS) $(SRAM_GDS) $(ECO_DIR)/final.def FORCE
	$(stamp)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sha
	@echo "eco: GDS"
	@rm -f $@
	set -o pipefail; $(PYTHON_EXE) flow/stream_gds.py --def $(ECO_DIR)/final.def --tech $(ECO_DIR)/klayout.lyt \
	  --top gannat_cpr $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) --out $@ 2>&1 | tee $(ECO_DIR)/gds.log

# Picture of the changed layout
$(ECO_DIR)/final_image.sha: flow/image.tcl $(ECO_DIR)/final.odb FORCE
	$(stamp)

$(ECO_DIR)/final.png: $(ECO_DIR)/final_image.sha
	@echo "eco: routed layout picture"
	@rm -f $@
	set -o pipefail; IMAGE_STAGE=final FLOW_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 \
	  | tee $(ECO_DIR)/final_image.log
	@test -s $@
