# Douai-ROP build and check targets. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/douai_rop.toml
BUILD := build

.PHONY: all test ci ci-checks ci-early ci-check-floorplan ci-scan-flush ci-four-state signoff signoff-only \
	cases cases-check model-test views-check unit bench bench-quality

all: test

# Reference model and generated bench cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Sensor views, and the hand-off views' checks seen failing on damaged copies
views-check:
	$(PYTHON) tests/check_sensor_views.py
	$(PYTHON) -m pytest -q tests/test_check_sensor_views.py tests/test_check_abstract.py tests/test_check_gds.py \
	  tests/test_check_netlist.py tests/test_check_reading.py tests/test_check_timing_model.py

# Unit bench of the tile cache units (frag_in, tile_tags, fill_evict,
# resolve, l2_req) against a reference of tags, tiles and L2, eight runs
unit:
	bash tests/unit/run_tile_cache.sh

# Bench on the RTL, judged by sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Coverage and mutants once the bench passes
bench-quality:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out $(BUILD)/signoff/quality -j 8

# Every check that runs without a layout
test: model-test cases-check views-check checks-test unit bench bench-quality

# Every stage from a clean checkout to the GDS, the ECO included, then the
# full sign-off and the project's own checks and simulations on its result;
# the clock report reads sign-off's extracted parasitics. The views' three
# flat timing sessions (about 20 minutes each at SS) run side by side.
# The target fails when any of them fails, after running them all.
SIGNOFF_VARIANT ?= eco
FINAL_RESULTS = $(BUILD)/flow/results/asap7/douai_rop/$(SIGNOFF_VARIANT)

signoff: eco
	$(MAKE) signoff-only

signoff-only:
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) --out $(BUILD)/signoff/full -j 8 || status=1; \
	$(MAKE) -k checks CHECKS_ODB=$(FINAL_RESULTS)/6_final.odb CHECKS_SIGNOFF=$(BUILD)/signoff/full \
	  CHECKS_SPEF_SS=$(BUILD)/signoff/full/parasitics/SS.spef CHECKS_SPEF_FF=$(BUILD)/signoff/full/parasitics/FF.spef \
	  || status=1; \
	$(MAKE) scan-flush SCAN_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) -j 3 views VIEWS_ODB=$(FINAL_RESULTS)/6_final.odb VIEWS_GDS=$(FINAL_RESULTS)/6_final.gds || status=1; \
	exit $$status

-include flow/flow.mk
-include formal/formal.mk
include tests/simulation.mk
include flow/views.mk
include tests/checks.mk
include tests/reports.mk

# The test command named in the README: make test's checks, the flow through
# the place stage with the checks of its database, both netlist simulations
# and the detailed-route continuation trial, as up to CI_JOBS jobs side by
# side. Every part runs even when another fails. The placement report and the
# flow's metrics reports check nothing, so CI leaves them to make signoff
CI_JOBS ?= 8

ci:
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(CI_JOBS) FLOW_METRICS=0 ci-checks

ci-checks: test ci-early ci-check-floorplan ci-scan-flush ci-four-state continue-route-check

# The checks of the placed database wait for the place stage, the four-state
# simulation for synthesis; the cell models are made once for both simulations
ci-early: place-stage
	$(MAKE) --no-print-directory early

ci-check-floorplan: place-stage
	$(MAKE) --no-print-directory check-floorplan

ci-scan-flush: place-stage $(SIM_CELLS)
	$(MAKE) --no-print-directory scan-flush-checks

ci-four-state: synth $(SIM_CELLS)
	$(MAKE) --no-print-directory four-state-checks
