# Engineering change on the routed layout

.PHONY: eco

eco: $(FLOW_DIR)/eco.odb

# Repair, legalization and incremental global routing, then detailed routing in a session of its own
$(FLOW_DIR)/eco.sha: flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/supplies.tcl flow/parasitics.tcl flow/checks.tcl \
  constraints/func.sdc flow/corners.tcl $(LIB_FAST) $(SRAM_RUN_LIBS) $(FLOW_DIR)/rcx_patterns.rules $(FLOW_DIR)/route.odb FORCE
	$(stamp)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha
	@echo "flow: engineering change"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log
	set -o pipefail; $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW_DIR)/eco_route.log
