# Gannat-CPR build

.DEFAULT_GOAL := ci

include mk/verify.mk
include mk/flow.mk

.PHONY: ci early

# Constraints and taps of the placed design
early: $(FLOW_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.odb --out build/signoff_early

# What continuous integration runs
ci:
	$(MAKE) vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff_ci
	$(MAKE) ci-flow
	$(MAKE) early
