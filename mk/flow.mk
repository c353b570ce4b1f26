# Physical flow through placement

SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
THREADS ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

export FLOW_DIR THREADS RTL_FILES
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_TYPICAL := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export SRAM_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
export SRAM_RUN_LIBS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/lib/$(sram).lib)
export SRAM_RUN_LEFS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/lef/$(sram).lef)
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

OPENROAD := openroad -no_init -no_splash -exit
SETUP := flow/libraries.tcl flow/parasitics.tcl flow/checks.tcl

# Stamp a stage with the hash of its inputs' content and the kit's views, so that it reruns
# only when they change
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(SRAM_LEFS) $(SRAM_LIBS) $(DONT_USE_CELLS) $(RTL_FILES)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn place cts check-floorplan ci-flow FORCE
FORCE:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place_timing.rpt $(FLOW_DIR)/place.png
cts: $(FLOW_DIR)/cts.odb

# SRAM views without the 0.04 ns pin transition limit that no kit cell meets
$(FLOW_DIR)/lib/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# SRAM abstracts with a gate area on every input pin and obstructions over the whole macro
# The kit's LEFs state no antenna values, so the router would see no antenna rule on nets into
# the macros. Each input pin gets the gate area of a small cell input. The kit's obstructions
# leave the ends of the edge pins' wires and a band along the macro's edge open.
$(FLOW_DIR)/lef/%.lef: $(SRAM_DIR)/lef/%.lef $(SRAM_DIR)/gds/%.gds scripts/macro_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/macro_lef.py --lef $< --gds $(SRAM_DIR)/gds/$*.gds --out $@

# Synthesis
$(FLOW_DIR)/synth.sha: flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) FORCE
	$(stamp)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha
	@echo "flow: synthesis"
	@rm -f $@
	yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl

# Floorplan
$(FLOW_DIR)/floorplan.sha: flow/floorplan.tcl $(SETUP) $(FLOW_DIR)/synth.v $(SRAM_RUN_LIBS) $(SRAM_RUN_LEFS) FORCE
	$(stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	@echo "flow: floorplan"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

# Power grid
$(FLOW_DIR)/pdn.sha: flow/pdn.tcl flow/supplies.tcl $(SETUP) $(FLOW_DIR)/floorplan.odb FORCE
	$(stamp)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha
	@echo "flow: power grid"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log

# Scan flop replacement
$(FLOW_DIR)/scan.sha: flow/scan.tcl $(SETUP) $(FLOW_DIR)/pdn.odb FORCE
	$(stamp)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.sha
	@echo "flow: scan flops"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/scan.log

# Global placement
$(FLOW_DIR)/global_place.sha: flow/global_place.tcl flow/macro_pins.tcl $(SETUP) constraints/func.sdc $(FLOW_DIR)/scan.odb FORCE
	$(stamp)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.sha
	@echo "flow: global placement"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log

# Detailed placement
$(FLOW_DIR)/place.sha: flow/detail_place.tcl $(SETUP) constraints/func.sdc $(FLOW_DIR)/global_place.odb FORCE
	$(stamp)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	@echo "flow: detailed placement"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/detail_place.log

# Clock trees
$(FLOW_DIR)/cts.sha: flow/clock_tree.tcl flow/corners.tcl flow/supplies.tcl flow/parasitics.tcl flow/checks.tcl constraints/func.sdc \
  $(LIB_FAST) $(FLOW_DIR)/scan_chains.odb FORCE
	$(stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	@echo "flow: clock trees"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/clock_tree.log

# Timing and picture of the placed design
$(FLOW_DIR)/place_timing.sha: flow/report_place.tcl $(SETUP) constraints/func.sdc $(FLOW_DIR)/place.odb FORCE
	$(stamp)

$(FLOW_DIR)/place_timing.rpt: $(FLOW_DIR)/place_timing.sha
	@echo "flow: timing at placement"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(FLOW_DIR)/report_place.log

$(FLOW_DIR)/place_image.sha: flow/image.tcl $(FLOW_DIR)/place.odb FORCE
	$(stamp)

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place_image.sha
	@echo "flow: layout picture"
	@rm -f $@
	set -o pipefail; IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/image.log
	@test -s $@

# Checks of the placed design against the floorplan and scan targets
PLACED_DEF ?= $(FLOW_DIR)/place.def
check-floorplan: $(PLACED_DEF) $(FLOW_DIR)/floorplan.def $(SRAM_RUN_LEFS)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOW_DIR)/floorplan.def \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_RUN_LEFS),--lef $(lef))

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/global_place.def: $(FLOW_DIR)/global_place.odb

# The flow through global placement, as CI runs it
ci-flow: $(FLOW_DIR)/global_place.odb
