# Gannat-CPR build

.DEFAULT_GOAL := ci

include mk/verify.mk
include mk/flow.mk
include mk/scan.mk
include mk/route.mk
include mk/eco.mk
include mk/eco_rtl.mk
include mk/checks.mk
include mk/handoff.mk

.PHONY: ci ci-bench ci-physical ci-early ci-placed early stage-report signoff own-checks eco-signoff eco-checks eco-bench

# Worst path of every loop stage at placement
stage-report: $(FLOW_DIR)/place.odb
	set -o pipefail; $(OPENROAD) flow/report_stages.tcl 2>&1 | tee $(FLOW_DIR)/report_stages.log

# Constraints and taps of the placed design
early: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb --out build/signoff_early

# Full sign-off
# Every result is rebuilt from the checkout to the GDS, the RTL change included. The sign-off
# command runs first and the project's own checks after it, for the frozen layout and then for
# the changed one, and the target fails when any of them fails.
signoff:
	$(MAKE) vectors
	$(MAKE) route gds route-image
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Sign-off of the RTL change on the routed layout (run r24)
# The layout of run r21 is rebuilt from the checkout, the change goes into it, and the change's
# sign-off configuration and the project's own checks of the changed layout follow.
eco-signoff:
	$(MAKE) eco-vectors
	$(MAKE) route
	$(MAKE) eco-layout
	status=0; \
	signoff run signoff/gannat_cpr_eco.toml -j 8 --out build/signoff_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The project's own checks of the changed layout
eco-checks: $(ECO_DIR)/final.spef
	status=0; \
	$(MAKE) check-floorplan PLACED_DEF=$(ECO_DIR)/final.def || status=1; \
	$(MAKE) scan-sim SCAN_DB=$(ECO_DIR)/final.odb SCAN_CHAINS=$(ECO_DIR)/scan_chains.txt SCAN_SIM_DIR=$(ECO_DIR)/checks/scan \
	  || status=1; \
	$(MAKE) gray-report CHECK_DB=$(ECO_DIR)/final.odb GRAY_SPEF=$(ECO_DIR)/final.spef CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(MAKE) clock-report CHECK_DB=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/final.spef CHECK_DIR=$(ECO_DIR)/checks || status=1; \
	$(PYTHON) tests/xcheck/run_xcheck.py --design $(ECO_DIR)/design.json --out $(ECO_DIR)/checks/xcheck || status=1; \
	exit $$status

# The bench of the change's patched copy, with coverage and mutants
eco-bench:
	$(MAKE) eco-vectors
	signoff run signoff/gannat_cpr_eco.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff_eco_bench

# The project's own checks of the routed design
own-checks: $(FLOW_DIR)/final.spef
	status=0; \
	$(MAKE) check-floorplan PLACED_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) gray-report GRAY_SPEF=$(FLOW_DIR)/final.spef || status=1; \
	$(MAKE) clock-report CLOCK_SPEF=$(FLOW_DIR)/final.spef || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# What continuous integration runs
# The bench runs beside the flow, since neither waits for the other, and the model's vectors
# and the four-state simulation, which read only the model and the RTL, run before and after
# the bench in the same lane. After global placement the early sign-off run, which reads the
# global placement, runs beside detailed placement and the checks that need it. Their threads
# add up to the machine's 15 cores.
ci:
	$(MAKE) -j 2 ci-bench ci-physical

ci-bench:
	$(MAKE) vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff_ci
	$(MAKE) xcheck
	$(MAKE) eco-bench
	$(PYTHON) tests/xcheck/run_xcheck.py --design $(ECO_DIR)/design.json --out $(ECO_DIR)/checks/xcheck

ci-physical:
	$(MAKE) ci-flow
	$(MAKE) -j 2 ci-early ci-placed

# The early run names no prerequisite, so that it does not stamp global placement at the
# same time as detailed placement's make does.
ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb --out build/signoff_early

ci-placed:
	$(MAKE) $(FLOW_DIR)/place.odb
	$(MAKE) check-floorplan
	$(MAKE) scan-chains
