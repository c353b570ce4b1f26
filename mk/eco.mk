# Engineering change on the routed layout

.PHONY: eco

eco: $(FLOW_DIR)/eco.odb

# Extraction, then repair, antenna diodes, legalization and incremental global routing, then
# detailed routing, each in a session of its own
# The router's marker report names the cells that the change moves apart.
$(FLOW_DIR)/eco.sha: flow/eco_extract.tcl flow/eco.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/route_retry.tcl flow/eco_common.tcl flow/supplies.tcl flow/parasitics.tcl flow/checks.tcl \
  constraints/func.sdc flow/corners.tcl $(LIB_FAST) $(SRAM_RUN_LIBS) $(FLOW_DIR)/rcx_patterns.rules $(FLOW_DIR)/route.odb $(FLOW_DIR)/route_drc.rpt FORCE
	$(stamp)

$(FLOW_DIR)/route_drc.rpt: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha
	@echo "flow: engineering change"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(FLOW_DIR)/eco_extract.log
	set -o pipefail; $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log
	set -o pipefail; $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/eco_route.log
