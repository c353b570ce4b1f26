# Hand-off views of the routed block

PYTHON ?= python3
FLOW_DIR ?= build/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_RUN ?= r16

# Agreement of the timing models with the flat block, derived in doc/integration.rst
MODEL_MARGIN_NS ?= 0.010
MODEL_OUTPUT_MARGIN_NS ?= 0.150

# Name the routed results by their absolute path
# The flow's own rules would otherwise rebuild build/flow whenever a flow input has changed,
# while make handoff must only read what the last routed run left.
ROUTED := $(abspath $(FLOW_DIR))
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_WORK := $(HANDOFF_DIR)/work
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

rules_ss_100C_1v60 := $(RCX_RULES).max.calibre
rules_tt_025C_1v80 := $(RCX_RULES).nom.calibre
rules_ff_n40C_1v95 := $(RCX_RULES).min.calibre
cell_lib_ss_100C_1v60 := $(LIB_SLOW)
cell_lib_tt_025C_1v80 := $(LIB_TYPICAL)
cell_lib_ff_n40C_1v95 := $(LIB_FAST)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,gannat_cpr.gds gannat_cpr.lef gannat_cpr.v gannat_cpr_pg.v \
  func.sdc shift.sdc gannat_cpr_pins.rst gannat_cpr_gray.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gannat_cpr_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gannat_cpr_$(mode)_$(corner).lib))
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/check/gannat_cpr_$(mode)_$(corner).pass))

.PHONY: handoff handoff-views handoff-check integration-tables

handoff: handoff-views handoff-check
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@echo "handoff: views of $(FLOW_DIR) in $(HANDOFF_DIR), every timing model checked"

handoff-views: $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF_CHECKS)

# Copies of the signed-off layout, netlists and constraints
$(HANDOFF_DIR)/gannat_cpr.gds: $(ROUTED)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gannat_cpr.v: $(ROUTED)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gannat_cpr_pg.v: $(ROUTED)/final_pg.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(HANDOFF_DIR)/gannat_cpr.lef: $(ROUTED)/final.odb flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: abstract"
	set -o pipefail; HANDOFF_ODB=$< HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff_lef.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/lef.log

# Parasitics of each corner, with the rules that sign-off uses for it
$(HANDOFF_DIR)/gannat_cpr_%.spef: $(ROUTED)/final.odb flow/handoff_extract.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: extraction at $*"
	@test -f "$(rules_$*)" || { echo "handoff: no extraction rules for corner $*"; exit 1; }
	set -o pipefail; HANDOFF_ODB=$< HANDOFF_CORNER=$* HANDOFF_RULES=$(rules_$*) HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_extract.tcl 2>&1 | tee $(HANDOFF_WORK)/extract_$*.log

# Timing model and its check for each mode and corner
# Each model is written in a session with its own corner alone, because with several corners
# loaded every model would get the slow corner's clock-to-output.
define model_rules
$(HANDOFF_DIR)/gannat_cpr_$(1)_$(2).lib: $(ROUTED)/final.odb $(HANDOFF_DIR)/gannat_cpr_$(2).spef constraints/$(1).sdc \
  flow/handoff_model.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: timing model of mode $(1) at $(2)"
	set -o pipefail; HANDOFF_ODB=$(ROUTED)/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/gannat_cpr_$(2).spef \
	  HANDOFF_CELL_LIB=$(cell_lib_$(2)) HANDOFF_MODE=$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_LIBRARY=gannat_cpr_$(1)_$(2) HANDOFF_LIB=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff_model.tcl 2>&1 | tee $(HANDOFF_WORK)/model_$(1)_$(2).log

$(HANDOFF_WORK)/check/gannat_cpr_$(1)_$(2).pass: $(HANDOFF_DIR)/gannat_cpr_$(1)_$(2).lib $(HANDOFF_DIR)/gannat_cpr.v \
  $(HANDOFF_DIR)/gannat_cpr_$(2).spef scripts/check_timing_model.py scripts/check_timing_model.tcl
	@rm -f $$@
	@mkdir -p $$(@D)
	set -o pipefail; $(PYTHON) scripts/check_timing_model.py --model $(HANDOFF_DIR)/gannat_cpr_$(1)_$(2).lib \
	  --mode $(1) --sdc constraints/$(1).sdc --netlist $(HANDOFF_DIR)/gannat_cpr.v \
	  --spef $(HANDOFF_DIR)/gannat_cpr_$(2).spef --lib $(cell_lib_$(2)) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --margin-ns $(MODEL_MARGIN_NS) --output-margin-ns $(MODEL_OUTPUT_MARGIN_NS) \
	  --threads $(HANDOFF_THREADS) --out $(HANDOFF_WORK)/check 2>&1 | tee $$@.log
	mv $$@.log $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rules,$(mode),$(corner)))))

# Pin table of the routed DEF
$(HANDOFF_DIR)/gannat_cpr_pins.rst: $(ROUTED)/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_table.py --def $< --run $(HANDOFF_RUN) --out $@

# Per-bus Gray report with the slow corner's parasitics
$(HANDOFF_DIR)/gannat_cpr_gray.txt: $(ROUTED)/final.odb $(HANDOFF_DIR)/gannat_cpr_ss_100C_1v60.spef scripts/gray_report.py \
  scripts/gray_report.tcl constraints/func.sdc
	@rm -f $@
	set -o pipefail; $(PYTHON) scripts/gray_report.py --db $(ROUTED)/final.odb \
	  --spef $(HANDOFF_DIR)/gannat_cpr_ss_100C_1v60.spef --threads $(HANDOFF_THREADS) --out $(HANDOFF_WORK)/gray \
	  | tee $@.partial
	mv $@.partial $@

# Generated tables of the integration notes
integration-tables: $(ROUTED)/final.def $(HANDOFF_CHECKS)
	$(PYTHON) scripts/pin_table.py --def $< --run $(HANDOFF_RUN) --out doc/integration_pins.rst
	$(PYTHON) scripts/check_timing_model.py tables --check-dir $(HANDOFF_WORK)/check --run $(HANDOFF_RUN) \
	  --clocks-out doc/integration_clocks.rst --out doc/integration_timing.rst
