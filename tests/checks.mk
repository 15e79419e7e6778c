# Checks of the final database that sign-off does not make; included by the Makefile.
# make -k checks runs them all even when one fails.
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_ODB ?= build/flow/results/asap7/douai_rop/base/6_final.odb
CHECKS_CLOCK_ODB ?= $(CHECKS_ODB)
CHECKS_SDC ?= constraints/func.sdc
CHECKS_SIGNOFF ?= build/signoff/full
CHECKS_SPEF_SS ?=
CHECKS_SPEF_FF ?=
CHECKS_OUT := build/checks
CHECKS_OPENROAD_PYTHON = set -o pipefail; mkdir -p $(CHECKS_OUT); openroad -no_splash -python -exit

# The corner's Liberty files and the wire estimates as the flow's own settings give them
CHECKS_ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(CHECKS_OUT)/orfs FLOW_VARIANT=base
CHECKS_CLOCK_REPORT = set -o pipefail; mkdir -p $(CHECKS_OUT); \
	settings=$$($(CHECKS_ORFS) print-$(1) print-SET_RC_TCL print-PLATFORM_DIR); \
	libraries=$$(sed -n 's/^$(1): //p' <<< "$$settings"); \
	if [ -z "$$libraries" ]; then echo "FAIL: no Liberty files from the flow's $(1)"; exit 2; fi; \
	PLATFORM_DIR=$$(sed -n 's/^PLATFORM_DIR: //p' <<< "$$settings") \
	CHECK_RC_TCL=$$(sed -n 's/^SET_RC_TCL: //p' <<< "$$settings") \
	CHECK_ODB=$(CHECKS_CLOCK_ODB) CHECK_SDC=$(CHECKS_SDC) CHECK_CORNER=$(2) CHECK_LIBS="$$libraries" \
	CHECK_SPEF=$(3) CHECK_REPORT=$(CHECKS_OUT)/clocks_$(2).txt \
	openroad -no_splash -exit tests/check_clocks.tcl 2>&1 | tee $(CHECKS_OUT)/clocks_$(2).log

CHECKS_TESTS := tests/test_check_utilization.py tests/test_check_slvt.py tests/test_check_reserved_tracks.py \
	tests/test_check_sensor_keepout.py tests/test_check_sensor_ir.py tests/test_check_clocks.py \
	tests/test_check_blend_ring.py tests/test_eco_vt.py tests/test_check_supplies.py tests/test_check_floorplan.py

.PHONY: checks checks-utilization checks-slvt checks-reserved-tracks checks-keepout checks-blend-ring \
	checks-sensor-ir checks-clocks-ss checks-clocks-ff checks-test checks-supplies

checks: checks-utilization checks-slvt checks-reserved-tracks checks-keepout checks-blend-ring checks-supplies \
	checks-sensor-ir checks-clocks-ss checks-clocks-ff

checks-utilization:
	$(CHECKS_OPENROAD_PYTHON) tests/check_utilization.py $(CHECKS_ODB) 2>&1 | tee $(CHECKS_OUT)/utilization.log

checks-slvt:
	$(CHECKS_OPENROAD_PYTHON) tests/check_slvt.py $(CHECKS_ODB) 2>&1 | tee $(CHECKS_OUT)/slvt.log

checks-reserved-tracks:
	$(CHECKS_OPENROAD_PYTHON) tests/check_reserved_tracks.py $(CHECKS_ODB) 2>&1 | tee $(CHECKS_OUT)/reserved_tracks.log

checks-keepout:
	$(CHECKS_OPENROAD_PYTHON) tests/check_sensor_keepout.py $(CHECKS_ODB) 2>&1 | tee $(CHECKS_OUT)/sensor_keepout.log

checks-blend-ring:
	$(CHECKS_OPENROAD_PYTHON) tests/check_blend_ring.py $(CHECKS_ODB) 2>&1 | tee $(CHECKS_OUT)/blend_ring.log

checks-supplies:
	$(CHECKS_OPENROAD_PYTHON) tests/check_supplies.py $(CHECKS_ODB) 2>&1 | tee $(CHECKS_OUT)/supplies.log

checks-sensor-ir:
	set -o pipefail; mkdir -p $(CHECKS_OUT); \
	$(PYTHON) tests/check_sensor_ir.py $(CHECKS_SIGNOFF) 2>&1 | tee $(CHECKS_OUT)/sensor_ir.log

# One corner per session
checks-clocks-ss:
	$(call CHECKS_CLOCK_REPORT,SLOW_LIB_FILES,ss,$(CHECKS_SPEF_SS))

checks-clocks-ff:
	$(call CHECKS_CLOCK_REPORT,FAST_LIB_FILES,ff,$(CHECKS_SPEF_FF))

# Each check shown to fail on a bad input and when it cannot run
checks-test:
	$(PYTHON) -m pytest -q $(CHECKS_TESTS)
