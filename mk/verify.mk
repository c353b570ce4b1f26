# Vectors, bench and sign-off runs

PYTHON ?= python3
CASES := $(sort $(basename $(notdir $(wildcard tests/cases/*.toml))))
VECTOR_DIR := build/vectors
VECTOR_INPUTS := tests/stimulus.py $(wildcard model/*.py) rtl/cpr_pkg.sv
SIGNOFF_CONFIG := signoff/gannat_cpr.toml

# rebuild a case only when the content of its inputs changes
$(VECTOR_DIR)/%/inputs.sha: tests/cases/%.toml $(VECTOR_INPUTS) FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VECTOR_DIR)/%/expect_dec.hex: $(VECTOR_DIR)/%/inputs.sha
	@echo "vectors: $*"
	$(PYTHON) tests/stimulus.py $*
	$(PYTHON) -m model.vectors $*

.PHONY: vectors bench mutants FORCE
.PRECIOUS: $(VECTOR_DIR)/%/inputs.sha
FORCE:

vectors: $(foreach case,$(CASES),$(VECTOR_DIR)/$(case)/expect_dec.hex)

bench: vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

mutants: vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_mutants
