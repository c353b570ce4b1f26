# Scan chains and the scan shift simulation

PYTHON ?= python3
FLOW_DIR ?= build/flow
SCAN_SIM_DIR ?= build/checks/scan
SCAN_SIM_OPTIONS ?=

# Simulate the latest stitched database
SCAN_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb $(FLOW_DIR)/scan_chains.odb))
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: scan-chains scan-sim

scan-chains: $(FLOW_DIR)/scan_chains.odb

# Chain stitching
$(FLOW_DIR)/scan_chains.sha: flow/scan_chains.tcl flow/libraries.tcl flow/checks.tcl $(FLOW_DIR)/place.odb FORCE
	$(stamp)

$(FLOW_DIR)/scan_chains.odb: $(FLOW_DIR)/scan_chains.sha
	@echo "flow: scan chains"
	@rm -f $@ $(FLOW_DIR)/scan_chains.txt
	set -o pipefail; $(OPENROAD) flow/scan_chains.tcl 2>&1 | tee $(FLOW_DIR)/scan_chains.log

$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_chains.odb

# Scan shift simulation of the stitched netlist
scan-sim:
	@test -n "$(SCAN_DB)" || { echo "FAIL scan shift: no final.odb or scan_chains.odb in $(FLOW_DIR)"; exit 1; }
	@$(PYTHON) tests/scan/run_scan_sim.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR) \
	  $(SCAN_SIM_OPTIONS)
