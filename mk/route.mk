# Routing, fill, GDS and extraction

ROUTE_SETUP := flow/corners.tcl flow/supplies.tcl flow/parasitics.tcl flow/checks.tcl flow/route_timing.tcl
CELL_GDS := $(CELL_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
PYTHON_EXE ?= python3
# Detailed routing is the longest stage and runs alone, so it takes 14 of the machine's 15
# cores. The count is pinned, because the router's result depends on it.
ROUTE_THREADS ?= 14
export ROUTE_THREADS

.PHONY: route gds route-image congestion-image

route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Global routing, timing repair and antenna diodes, then hold repair in mode shift
$(FLOW_DIR)/global_route.sha: flow/global_route_balance.tcl flow/global_route.tcl flow/global_route_finish.tcl flow/global_route_shift.tcl \
  flow/global_route_common.tcl flow/clock_balance.tcl $(ROUTE_SETUP) constraints/func.sdc constraints/shift.sdc $(LIB_FAST) $(SRAM_RUN_LIBS) \
  $(FLOW_DIR)/cts.odb FORCE
	$(stamp)

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.sha
	@echo "flow: global routing"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/global_route_balance.tcl 2>&1 | tee $(FLOW_DIR)/global_route_balance.log
	set -o pipefail; $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_DIR)/global_route.log
	if [ -f $(FLOW_DIR)/global_route_diodes.odb ]; then \
	  set -o pipefail; $(OPENROAD) flow/global_route_finish.tcl 2>&1 | tee $(FLOW_DIR)/global_route_finish.log; \
	fi
	mv $@ $(FLOW_DIR)/global_route_func.odb
	set -o pipefail; $(OPENROAD) flow/global_route_shift.tcl 2>&1 | tee $(FLOW_DIR)/global_route_shift.log
	test -f $@

# Decap and detailed routing, in two stages
# The first round ends after iteration 20 and writes its database, so that a session
# that stops in the second round starts again from it.
$(FLOW_DIR)/route_round1.sha: flow/detail_route.tcl flow/detail_route_common.tcl flow/supplies.tcl flow/checks.tcl \
  $(FLOW_DIR)/global_route.odb FORCE
	$(stamp)

$(FLOW_DIR)/route_round1.odb: $(FLOW_DIR)/route_round1.sha
	@echo "flow: detailed routing, first round"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/detail_route_round1.log

$(FLOW_DIR)/route.sha: flow/detail_route_finish.tcl flow/detail_route_common.tcl flow/route_retry.tcl flow/supplies.tcl flow/checks.tcl \
  $(FLOW_DIR)/route_round1.odb FORCE
	$(stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sha
	@echo "flow: detailed routing, diodes and second round"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/detail_route_finish.tcl 2>&1 | tee $(FLOW_DIR)/detail_route.log

# Extraction rules, copied at run time
$(FLOW_DIR)/rcx_patterns.rules: $(PLATFORM_DIR)/rcx_patterns.rules
	@mkdir -p $(@D)
	cp $< $@

# Fill, netlists, SPEF and timing of the routed layout
$(FLOW_DIR)/final.sha: flow/final.tcl $(ROUTE_SETUP) constraints/func.sdc $(LIB_FAST) $(SRAM_RUN_LIBS) $(FLOW_DIR)/rcx_patterns.rules \
  $(FLOW_DIR)/eco.odb FORCE
	$(stamp)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha
	@echo "flow: fill and extraction"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/final.log

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# KLayout technology, copied at run time
# KLayout finds the LEFs relative to the DEF's folder, so the copy names them from there.
# The paths are taken without resolving links (-s), as stream_gds.py and KLayout join them to
# the folder's name: through a linked build folder a resolved path had one step too many.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/sky130hd.lyp
	@mkdir -p $(@D)
	lefs=""; for lef in $(TECH_LEF) $(CELL_LEF) $(SRAM_RUN_LEFS); do \
	  lefs="$$lefs<lef-files>$$(realpath -m -s --relative-to=$(@D) $$lef)</lef-files>"; \
	done; \
	sed "s|<lef-files>.*</lef-files>|$$lefs|" $< > $@
	cp $(PLATFORM_DIR)/sky130hd.lyp $(@D)/sky130hd.lyp

# GDS from the final DEF with the kit's cell and SRAM layouts
$(FLOW_DIR)/gds.sha: flow/stream_gds.py $(FLOW_DIR)/klayout.lyt $(SRAM_RUN_LEFS) $(CELL_GDS) $(SRAM_GDS) $(FLOW_DIR)/final.def FORCE
	$(stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sha
	@echo "flow: GDS"
	@rm -f $@
	set -o pipefail; $(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_DIR)/final.def --tech $(FLOW_DIR)/klayout.lyt \
	  --top gannat_cpr $(foreach gds,$(CELL_GDS) $(SRAM_GDS),--gds $(gds)) --out $@ 2>&1 | tee $(FLOW_DIR)/gds.log

# Picture of the routed layout
route-image: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final_image.sha: flow/image.tcl $(FLOW_DIR)/final.odb FORCE
	$(stamp)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final_image.sha
	@echo "flow: routed layout picture"
	@rm -f $@
	set -o pipefail; IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/final_image.log
	@test -s $@

# Picture of the global-route congestion at the end of global routing
congestion-image: $(FLOW_DIR)/global_route_congestion.png

$(FLOW_DIR)/congestion_image.sha: flow/congestion_image.tcl flow/libraries.tcl flow/parasitics.tcl flow/global_route_common.tcl \
  $(FLOW_DIR)/global_route.odb FORCE
	$(stamp)

$(FLOW_DIR)/global_route_congestion.png: $(FLOW_DIR)/congestion_image.sha
	@echo "flow: congestion picture"
	@rm -f $@
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_image.tcl 2>&1 | tee $(FLOW_DIR)/congestion_image.log
	@test -s $@
