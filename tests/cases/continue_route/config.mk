# Trial of the detailed-route continuation (flow/continue_route.tcl) on the
# flow's own example design gcd, packed to 70% utilization at a placement
# density of 0.90 so that the router's first iterations leave violations
# for the later ones (make continue-route-check)
export PLATFORM = asap7
export DESIGN_NAME = gcd
export VERILOG_FILES = $(sort $(wildcard $(DESIGN_HOME)/src/$(DESIGN_NAME)/*.v))
export SDC_FILE = $(DESIGN_HOME)/$(PLATFORM)/$(DESIGN_NAME)/constraint.sdc
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 0.5
export PLACE_DENSITY = 0.90
export SKIP_LAST_GASP = 1
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../../flow)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_snapshots.tcl
