# Netlist simulations of the project's own: scan flush and four-state reset
SIM_WORK := $(CURDIR)/build/sim
SIM_RESULTS ?= $(CURDIR)/build/flow/results/asap7/douai_rop/base
SIM_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_WORK)/cells/asap7_cells.v
SIM_MODELS := tb/rop_sram_probe_pkg.sv tb/therm_sensor_env_pkg.sv \
	macros/fakeregfile_128x64/fakeregfile_128x64.sv macros/therm_sensor/therm_sensor_model.sv
SIM_TIMEOUT ?= 900
IVERILOG ?= iverilog
VVP ?= vvp
OPENROAD ?= openroad
PYTHON ?= python3

.PHONY: scan-flush four-state simulation-checks scan-flush-checks four-state-checks

$(SIM_CELLS): tests/scan_flush/cell_models.py
	mkdir -p $(dir $@)
	$(PYTHON) tests/scan_flush/cell_models.py --kit $(SIM_KIT) $@

# Scan flush of every chain. The netlist is written from SCAN_ODB unless
# SCAN_NETLIST names one.
SCAN_ODB ?= $(SIM_RESULTS)/3_place.odb
SCAN_NETLIST ?=
SCAN_FLUSH_WORK ?= $(SIM_WORK)/scan_flush

scan-flush: $(SIM_CELLS)
	rm -rf $(SCAN_FLUSH_WORK)
	mkdir -p $(SCAN_FLUSH_WORK)
	@start=$$(date +%s); \
	netlist="$(SCAN_NETLIST)"; \
	if [ -z "$$netlist" ]; then \
	  netlist=$(SCAN_FLUSH_WORK)/netlist.v; \
	  SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST_OUT=$$netlist \
	    $(OPENROAD) -no_splash -exit tests/scan_flush/write_netlist.tcl || exit 1; \
	fi; \
	$(PYTHON) tests/scan_flush/scan_flush.py prepare $$netlist $(SCAN_FLUSH_WORK) $(SIM_CELLS) $(SIM_MODELS) || exit 1; \
	$(IVERILOG) -g2012 -s scan_flush_tb -I $(SCAN_FLUSH_WORK) -o $(SCAN_FLUSH_WORK)/scan_flush.vvp \
	  $(SIM_CELLS) $(SIM_MODELS) $$netlist tests/scan_flush/scan_flush_tb.sv \
	  > $(SCAN_FLUSH_WORK)/compile.log 2>&1 || { cat $(SCAN_FLUSH_WORK)/compile.log; echo "scan_flush: FAIL: compile"; exit 1; }; \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(SCAN_FLUSH_WORK)/scan_flush.vvp +stimulus=$(SCAN_FLUSH_WORK)/stimulus.hex \
	  > $(SCAN_FLUSH_WORK)/sim.log 2>&1; \
	simulated=$$?; \
	$(PYTHON) tests/scan_flush/scan_flush.py judge $(SCAN_FLUSH_WORK) $(SCAN_FLUSH_WORK)/sim.log; \
	judged=$$?; \
	echo "scan_flush: $$(( $$(date +%s) - start )) s, log in $(SCAN_FLUSH_WORK)/sim.log"; \
	if [ $$simulated -ne 0 ]; then echo "scan_flush: FAIL: simulator exit status $$simulated"; exit 1; fi; \
	exit $$judged

# Four-state reset simulation of the synthesized netlist
FOUR_STATE_NETLIST ?= $(SIM_RESULTS)/1_2_yosys.v
FOUR_STATE_WORK ?= $(SIM_WORK)/four_state

four-state: $(SIM_CELLS)
	rm -rf $(FOUR_STATE_WORK)
	mkdir -p $(FOUR_STATE_WORK)
	@start=$$(date +%s); \
	if [ ! -f "$(FOUR_STATE_NETLIST)" ]; then echo "four_state: FAIL: $(FOUR_STATE_NETLIST) not found"; exit 1; fi; \
	$(IVERILOG) -g2012 -s four_state_tb -o $(FOUR_STATE_WORK)/four_state.vvp \
	  $(SIM_CELLS) $(SIM_MODELS) $(FOUR_STATE_NETLIST) tests/four_state/four_state_tb.sv \
	  > $(FOUR_STATE_WORK)/compile.log 2>&1 || { cat $(FOUR_STATE_WORK)/compile.log; echo "four_state: FAIL: compile"; exit 1; }; \
	timeout $(SIM_TIMEOUT) $(VVP) -n $(FOUR_STATE_WORK)/four_state.vvp > $(FOUR_STATE_WORK)/sim.log 2>&1; \
	simulated=$$?; \
	cat $(FOUR_STATE_WORK)/sim.log; \
	echo "four_state: $(FOUR_STATE_NETLIST): $$(( $$(date +%s) - start )) s, log in $(FOUR_STATE_WORK)/sim.log"; \
	if [ $$simulated -ne 0 ] || ! grep -qx "four_state: PASS" $(FOUR_STATE_WORK)/sim.log; then \
	  echo "four_state: FAIL"; exit 1; fi

# Each simulation, then its tests: shown to fail on broken copies of the
# netlist that passes, and when it cannot run
simulation-checks: scan-flush-checks four-state-checks

scan-flush-checks: scan-flush
	SCAN_FLUSH_GOOD=$(SCAN_FLUSH_WORK) $(PYTHON) -m pytest -q -p no:cacheprovider tests/scan_flush

four-state-checks: four-state
	FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) $(PYTHON) -m pytest -q -p no:cacheprovider tests/four_state
