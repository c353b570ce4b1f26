# Engineering change on the routed layout

.PHONY: eco

eco: $(FLOW_DIR)/eco.odb

# The stage is off unless ECO=on. On run r16 its detailed route did not converge: with its
# diodes it fell from 49,958 to 13,977 markers in seven iterations, and without them from
# 15,779 to 6,394 in eleven, nearly all shorts between signal nets in the middle of the band,
# so a build from a clean checkout would not end. With the stage off, only the orientation of
# the routed cells is checked against their rows (flow/route_orient.tcl): a cell in the
# orientation of another row is turned and its nets routed again. Then the hold misses of
# mode shift on the extracted layout get chains of delay cells where mode func's setup
# allows (flow/route_hold_find.tcl, flow/route_hold.tcl), and their nets are routed again.
# With nothing to change, the routed database goes on unchanged.
ECO ?= off

ifeq ($(ECO),off)
$(FLOW_DIR)/eco.sha: flow/route_orient.tcl flow/route_hold_find.tcl flow/route_hold.tcl flow/eco_common.tcl flow/route_retry.tcl \
  flow/detail_route_common.tcl flow/supplies.tcl flow/checks.tcl flow/corners.tcl constraints/func.sdc constraints/shift.sdc \
  $(LIB_FAST) $(SRAM_RUN_LIBS) $(FLOW_DIR)/rcx_patterns.rules $(FLOW_DIR)/route.odb FORCE
	$(stamp)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.sha
	@echo "flow: engineering change off (ECO=on runs it), orientation of the routed cells and hold chains in mode shift"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/route_orient.tcl 2>&1 | tee $(FLOW_DIR)/route_orient.log
	set -o pipefail; $(OPENROAD) flow/route_hold_find.tcl 2>&1 | tee $(FLOW_DIR)/route_hold_find.log
	set -o pipefail; $(OPENROAD) flow/route_hold.tcl 2>&1 | tee $(FLOW_DIR)/route_hold.log
	test -f $@
else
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
endif
