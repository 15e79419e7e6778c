# Douai-ROP build and check targets. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/douai_rop.toml
BUILD := build

.PHONY: all test ci signoff signoff-only cases cases-check model-test views-check unit bench bench-quality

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

# The test command named in the README: every check that runs without a layout,
# then the flow through placement with its early sign-off and floorplan check
test: model-test cases-check views-check unit bench bench-quality

ci: test place early check-floorplan simulation-checks continue-route-check

# Every stage from a clean checkout to the GDS, the ECO included, then the
# full sign-off and the project's own checks and simulations on its result.
# The target fails when any of them fails, after running them all.
SIGNOFF_VARIANT ?= eco
FINAL_RESULTS = $(BUILD)/flow/results/asap7/douai_rop/$(SIGNOFF_VARIANT)

signoff: eco
	$(MAKE) signoff-only

signoff-only:
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) --out $(BUILD)/signoff/full -j 8 || status=1; \
	$(MAKE) -k checks CHECKS_ODB=$(FINAL_RESULTS)/6_final.odb CHECKS_SIGNOFF=$(BUILD)/signoff/full || status=1; \
	$(MAKE) scan-flush SCAN_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) views VIEWS_ODB=$(FINAL_RESULTS)/6_final.odb VIEWS_GDS=$(FINAL_RESULTS)/6_final.gds || status=1; \
	exit $$status

-include flow/flow.mk
-include formal/formal.mk
include tests/simulation.mk
include flow/views.mk
include tests/checks.mk
include tests/reports.mk
