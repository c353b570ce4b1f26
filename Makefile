# Gannat-CPR build

.DEFAULT_GOAL := ci

include mk/verify.mk
include mk/flow.mk
include mk/scan.mk
include mk/checks.mk

.PHONY: ci early stage-report

# Worst path of every loop stage at placement
stage-report: $(FLOW_DIR)/place.odb
	set -o pipefail; $(OPENROAD) flow/report_stages.tcl 2>&1 | tee $(FLOW_DIR)/report_stages.log

# Constraints and taps of the placed design
early: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb --out build/signoff_early

# What continuous integration runs
ci:
	$(MAKE) vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) $(FLOW_DIR)/place.odb
	$(MAKE) check-floorplan
	$(MAKE) scan-chains
	$(MAKE) early
	$(MAKE) xcheck
