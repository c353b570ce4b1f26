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

# Repair on the routed layout
# Extraction at each corner with the kit's rules, one session a corner, then the repair of
# clock transitions, transitions and setup in mode func, and hold if needed, then the route
# of the changed nets and the timing of that route on its own extraction
# (flow/route_repair*.tcl). The stage is not part of 'make route'. On run r22 (run r21's eco.odb) the repair estimated setup at
# +0.023 ns, and its route, timed on its own extraction, read -1.486 ns at ss on 561
# endpoints, hold -0.335 ns at ff and 1,020 slew violators, with 7 router markers left: the
# repaired nets into the detectors were routed longer than the placement estimates that the
# repair had sized them for. See runs/r22-routed-repair.rst.
REPAIR_RULES := $(foreach rules,max min nom,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)

.PHONY: repair
repair: $(FLOW_DIR)/repair.odb

$(FLOW_DIR)/repair.sha: flow/route_repair.tcl flow/route_repair_extract.tcl flow/route_repair_route.tcl flow/route_repair_common.tcl flow/route_repair_report.tcl \
  flow/eco_common.tcl flow/route_retry.tcl flow/detail_route_common.tcl flow/supplies.tcl flow/checks.tcl flow/parasitics.tcl \
  constraints/func.sdc $(LIB_FAST) $(LIB_TYPICAL) $(SRAM_RUN_LIBS) $(REPAIR_RULES) $(FLOW_DIR)/eco.odb FORCE
	$(stamp)

$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.sha
	@echo "flow: repair on the routed layout"
	@rm -f $@
	set -o pipefail; for corner in slow fast typical; do \
	  REPAIR_CORNER=$$corner REPAIR_INPUT=eco.odb REPAIR_SPEF=route_repair_before $(OPENROAD) flow/route_repair_extract.tcl 2>&1 \
	    | tee $(FLOW_DIR)/route_repair_extract_$$corner.log || exit 1; \
	done
	set -o pipefail; $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(FLOW_DIR)/route_repair.log
	set -o pipefail; $(OPENROAD) flow/route_repair_route.tcl 2>&1 | tee $(FLOW_DIR)/route_repair_route.log
	set -o pipefail; for corner in slow fast typical; do \
	  REPAIR_CORNER=$$corner REPAIR_INPUT=repair.odb REPAIR_SPEF=route_repair_after $(OPENROAD) flow/route_repair_extract.tcl 2>&1 \
	    | tee $(FLOW_DIR)/route_repair_after_$$corner.log || exit 1; \
	done
	set -o pipefail; REPAIR_INPUT=repair.odb REPAIR_SPEF=route_repair_after REPAIR_REPORT=route_repair.rpt \
	  $(OPENROAD) flow/route_repair_report.tcl 2>&1 | tee $(FLOW_DIR)/route_repair_report.log
	test -f $@

# Antenna diodes at the violating gates of the hold-chain stage's route (flow/route_diodes.tcl)
# The stage is not part of 'make route'. On run r21's layout it put 426 diodes on 334 of
# 450 nets, routed them with no marker in 902 s and left 166 nets over a ratio, but the fill
# stage's timing then read -3.162 ns at ss on 98 endpoints, since the router had taken the
# net from place4735 to detector 1's inputs (about 500 um apart) round a detour of 0.888 pF
# (run r23).
.PHONY: diodes
diodes: $(FLOW_DIR)/diodes.odb

$(FLOW_DIR)/diodes.sha: flow/route_diodes.tcl flow/eco_common.tcl flow/route_retry.tcl flow/detail_route_common.tcl \
  flow/supplies.tcl flow/checks.tcl $(FLOW_DIR)/eco.odb FORCE
	$(stamp)

$(FLOW_DIR)/diodes.odb: $(FLOW_DIR)/diodes.sha
	@echo "flow: antenna diodes at the violating gates"
	@rm -f $@
	set -o pipefail; $(OPENROAD) flow/route_diodes.tcl 2>&1 | tee $(FLOW_DIR)/route_diodes.log
	test -f $@
