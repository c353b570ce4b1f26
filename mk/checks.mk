# Own checks: Gray pointer buses, clock trees, four-state simulation

PYTHON ?= python3
FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4

# Take the latest database that the flow has written (final.odb carries the names of the SPEF)
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb $(FLOW_DIR)/route.odb $(FLOW_DIR)/cts.odb $(FLOW_DIR)/place.odb $(FLOW_DIR)/global_place.odb))

# Parasitics: empty estimates them from placement. GRAY_SPEF is the slow-corner file,
# CLOCK_SPEF is one file or CORNER=FILE words for the clock report.
GRAY_SPEF ?=
CLOCK_SPEF ?=
GRAY_OPTIONS ?=
CLOCK_OPTIONS ?=

.PHONY: gray-report clock-report xcheck

# Propagate the clocks on every database from the clock tree on, with or without a SPEF, so that
# the spread counts the tree's arrivals at launch and capture.
gray-report:
	@test -n "$(CHECK_DB)" || { echo "gray report: no placed database in $(FLOW_DIR)"; exit 1; }
	@$(PYTHON) scripts/gray_report.py --db $(CHECK_DB) $(if $(GRAY_SPEF),--spef $(GRAY_SPEF)) \
	  --clocks $(if $(filter %/place.odb %/global_place.odb,$(CHECK_DB)),ideal,propagated) \
	  --threads $(CHECK_THREADS) --out $(CHECK_DIR)/gray $(GRAY_OPTIONS)

clock-report:
	@test -n "$(CHECK_DB)" || { echo "clock report: no placed database in $(FLOW_DIR)"; exit 1; }
	@$(PYTHON) scripts/clock_report.py --db $(CHECK_DB) $(foreach spef,$(CLOCK_SPEF),--spef $(spef)) \
	  --threads $(CHECK_THREADS) --out $(CHECK_DIR)/clock $(CLOCK_OPTIONS)

xcheck:
	@$(PYTHON) tests/xcheck/run_xcheck.py --out $(CHECK_DIR)/xcheck
