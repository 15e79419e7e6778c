# Physical flow through placement, on OpenROAD-flow-scripts; included by the Makefile
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/douai_rop/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/douai_rop/base
# Every recorded run used 12 threads; placement and routing repeat exactly only
# at the same count
FLOW_CORES ?= 12
# Threads of the detailed route and its continuation. The router's memory
# follows its progress, not its threads: in iteration 0 it held 13.3 and
# 22.3 GiB after 10% and 20% of the clips at eight threads (run
# fourteenth_full_pass, stopped there) and 13.8 and 22.8 GiB at twelve
# (thirteenth_full_pass), about 40 GiB in the later iterations, and the
# continuation was stopped for want of memory at 46.7 GiB in its
# stubborn-tiles iteration after eleven iterations in one process (47 GiB
# machine). A route stopped that way is taken up again in a new process from
# its last snapshot (resume-route-snapshot)
ROUTE_CORES ?= 12

# The platform sets DONT_USE_CELLS, so only the command line can add DFFHQx4:
# flops then map to DFFHQN, which has the scan twin SDFH
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the HB delay cells are free for hold repair: one
# gives the delay of three or four BUFx2 at FF, and the scan paths and the
# SRAM inputs need thousands of hold fixes. Every other *xp* cell stays out.
FLOW_DONT_USE_LAYOUT := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOW_METRICS=0 leaves out the metrics reports that each stage writes after its
# work (timing, slew and floating nets, about two minutes a stage at placement);
# they change no database
FLOW_METRICS ?= 1

# The flow runs its steps one at a time, also under make -j: its rule for the
# synthesized netlist and constraints names two targets, which parallel jobs
# would each make
ORFS_FLOW = $(MAKE) --no-print-directory -j1 --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	$(if $(filter 0,$(FLOW_METRICS)),SKIP_REPORT_METRICS=1)
ORFS = $(ORFS_FLOW) FLOW_VARIANT=base DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_LAYOUT = $(ORFS_FLOW) FLOW_VARIANT=base DONT_USE_CELLS="$(FLOW_DONT_USE_LAYOUT)"
ORFS_ROUTE = $(MAKE) --no-print-directory -j1 --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ROUTE_CORES) \
	$(if $(filter 0,$(FLOW_METRICS)),SKIP_REPORT_METRICS=1) FLOW_VARIANT=base DONT_USE_CELLS="$(FLOW_DONT_USE_LAYOUT)"
ORFS_ECO = $(ORFS_FLOW) FLOW_VARIANT=eco DONT_USE_CELLS="$(FLOW_DONT_USE_LAYOUT)"
FLOW_ECO_RESULTS := $(FLOW_WORK)/results/asap7/douai_rop/eco

# The flow keeps the constraints as read at synthesis; when they change, the
# netlist's database is made again from them, without a new synthesis
FLOW_CONSTRAINTS := flow/douai_rop.sdc $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place place-stage cts route final eco eco-only resume-cts resume-grt resume-grt-post resume-route resume-snapshot continue-route resume-route-snapshot continue-route-check \
	resume-final early check-floorplan picture

synth:
	$(ORFS) synth
	@if [ -n "$$(find $(FLOW_CONSTRAINTS) -newer $(FLOW_RESULTS)/1_2_yosys.sdc)" ]; then \
	  cp flow/douai_rop.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth; fi
	python3 flow/count_cells.py $(FLOW_RESULTS)/1_2_yosys.v > $(FLOW_REPORTS)/synth_cells.txt; \
	status=$$?; cat $(FLOW_REPORTS)/synth_cells.txt; exit $$status

floorplan: synth
	$(ORFS) floorplan

# place-stage: the place stage alone (CI); place adds the placement report
place-stage: floorplan
	$(ORFS) place

place: place-stage
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# Clock tree, routing and the final database with its GDS; each stage
# starts from the database that the stage before it saved
cts: place
	$(ORFS_LAYOUT) cts

route: cts
	$(ORFS_LAYOUT) 5_1_grt
	$(ORFS_ROUTE) 5_2_route
	$(ORFS_LAYOUT) route

final: route
	$(ORFS_LAYOUT) finish

# Timing ECO on a copy of the routed database, finished with its own fill,
# report and GDS in the flow variant "eco" (flow/eco.tcl). ECO_ROUTE=0, the
# default, limits it to the threshold-voltage swaps, which keep every wire
# and need no detailed route (run eco_trial); ECO_ROUTE=1 adds the steps that
# insert, move and resize cells and route their nets again, a part that has
# not yet reached its detailed route in any run
ECO_ROUTE ?= 0
export ECO_ROUTE
eco: final
	$(MAKE) --no-print-directory eco-only

# The script's last line is the proof that it wrote its database: a script
# that ends early without an error would otherwise let the copy of the base
# database pass as the ECO's
ECO_SCRIPT ?= $(CURDIR)/flow/eco.tcl
ECO_LOG = $(FLOW_WORK)/logs/asap7/douai_rop/eco/5_4_eco.log

eco-only:
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/
	rm -f $(ECO_LOG)
	$(ORFS_ECO) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	@grep -q '^eco: database written' $(ECO_LOG) || \
	  { echo "eco: the ECO script did not finish (no 'eco: database written' in $(ECO_LOG))"; exit 1; }
	$(ORFS_ECO) do-finish do-gds

# A new checkout gives every file a new date, so make would run the whole flow
# again. These restart from a saved database without judging dates; use them
# only when no input of the skipped stages has changed in content.
# resume-cts: the clock tree from the saved 3_place.odb, then as resume-grt.
# resume-grt: global route from the saved 4_cts.odb, then as resume-route.
# resume-route: detailed route from the saved 5_1_grt.odb, fill, the final
# stage with its GDS, then the ECO. resume-final: the same from 5_route.odb.
resume-cts:
	$(ORFS_LAYOUT) do-cts
	$(MAKE) --no-print-directory resume-grt

resume-grt:
	$(ORFS_LAYOUT) do-5_1_grt
	$(MAKE) --no-print-directory resume-route

# resume-grt-post: the global route step's last part, the hold repair at
# divergence points (flow/global_route_post.tcl), on the saved 5_1_grt.odb
# of a run whose global route had no such part; then as resume-route.
resume-grt-post:
	rm -f $(FLOW_WORK)/logs/asap7/douai_rop/base/5_1_grt_post.log
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/global_route_post_run.tcl RUN_LOG_NAME_STEM=5_1_grt_post
	@grep -q '^global_route_post: database written' $(FLOW_WORK)/logs/asap7/douai_rop/base/5_1_grt_post.log || \
	  { echo "resume-grt-post: the script did not write its database"; exit 1; }
	$(MAKE) --no-print-directory resume-route

resume-route:
	$(ORFS_ROUTE) do-5_2_route
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory resume-final

# resume-snapshot: as resume-route, but from the routed database that the
# detailed router wrote after its iteration DRT_SNAPSHOT
# (flow/detail_route_snapshots.tcl), in place of a finished detailed route.
# The router's own antenna repair and its check of unrouted nets are then
# skipped; the violations left are those of that iteration. It ends with the
# GDS: the ECO (make eco-only) is left out, since its detailed route would go
# on to repair every violation that the iteration left. SNAPSHOT_VARIANT
# names the flow variant that it writes, so that the router can go on in
# "base" meanwhile.
SNAPSHOT_VARIANT ?= base
SNAPSHOT_RESULTS := $(FLOW_WORK)/results/asap7/douai_rop/$(SNAPSHOT_VARIANT)

resume-snapshot:
	@test -n "$(DRT_SNAPSHOT)" || { echo "resume-snapshot: set DRT_SNAPSHOT to an iteration number"; exit 1; }
	mkdir -p $(SNAPSHOT_RESULTS)
	cp $(FLOW_RESULTS)/drt_snapshots/drt_iter$(DRT_SNAPSHOT).odb $(SNAPSHOT_RESULTS)/5_2_route.odb
	if [ $(SNAPSHOT_RESULTS) != $(FLOW_RESULTS) ]; then cp $(FLOW_RESULTS)/5_1_grt.sdc $(SNAPSHOT_RESULTS)/; fi
	$(ORFS_FLOW) FLOW_VARIANT=$(SNAPSHOT_VARIANT) DONT_USE_CELLS="$(FLOW_DONT_USE_LAYOUT)" \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# continue-route: detailed route from the snapshot of iteration
# DRT_SNAPSHOT (0 or 1), keeping its wires, on the router's stock schedule
# from the next iteration (flow/continue_route.tcl), then as resume-route's
# later stages. DRT_END_ITERATION, if set, ends the router after that
# iteration with the violations it leaves.
DRT_END_ITERATION ?=

continue-route:
	@test -n "$(DRT_SNAPSHOT)" || { echo "continue-route: set DRT_SNAPSHOT to an iteration number"; exit 1; }
	cp $(FLOW_RESULTS)/drt_snapshots/drt_iter$(DRT_SNAPSHOT).odb $(FLOW_RESULTS)/5_2_route_start.odb
	rm -f $(FLOW_WORK)/logs/asap7/douai_rop/base/5_2_route_continue.log
	DRT_SNAPSHOT=$(DRT_SNAPSHOT) DRT_END_ITERATION=$(DRT_END_ITERATION) \
	  $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/continue_route.tcl RUN_LOG_NAME_STEM=5_2_route_continue
	@grep -q '^continue_route: database written' $(FLOW_WORK)/logs/asap7/douai_rop/base/5_2_route_continue.log || \
	  { echo "continue-route: the router did not write its database"; exit 1; }
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory resume-final

# resume-route-snapshot: the flow's own detailed route run again on the
# routed database of the snapshot of iteration DRT_SNAPSHOT (any iteration;
# from DRT_SNAPSHOT_DIR, by default the base results' drt_snapshots), in
# the flow variant route_resume. On a design that has wires the router
# takes its first three iterations incrementally: it routes only the nets
# without wires and finds the violations left, which the iterations from
# the stock schedule's fourth on then repair. Its snapshots go to the
# variant's own drt_snapshots, so that a resumed route that is stopped can
# be resumed again. The routed database is copied to the base results, and
# the flow goes on as resume-route.
ROUTE_RESUME_RESULTS := $(FLOW_WORK)/results/asap7/douai_rop/route_resume
DRT_SNAPSHOT_DIR ?= $(FLOW_RESULTS)/drt_snapshots
ORFS_ROUTE_RESUME = $(MAKE) --no-print-directory -j1 --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ROUTE_CORES) \
	$(if $(filter 0,$(FLOW_METRICS)),SKIP_REPORT_METRICS=1) FLOW_VARIANT=route_resume \
	DONT_USE_CELLS="$(FLOW_DONT_USE_LAYOUT)"

resume-route-snapshot:
	@test -n "$(DRT_SNAPSHOT)" || { echo "resume-route-snapshot: set DRT_SNAPSHOT to an iteration number"; exit 1; }
	test -f $(DRT_SNAPSHOT_DIR)/drt_iter$(DRT_SNAPSHOT).odb
	mkdir -p $(ROUTE_RESUME_RESULTS)
	cp $(DRT_SNAPSHOT_DIR)/drt_iter$(DRT_SNAPSHOT).odb $(ROUTE_RESUME_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ROUTE_RESUME_RESULTS)/
	rm -f $(ROUTE_RESUME_RESULTS)/5_2_route.odb
	$(ORFS_ROUTE_RESUME) do-5_2_route
	cp $(ROUTE_RESUME_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) --no-print-directory resume-final

# continue-route-check: the continuation on a small design
# (tests/check_continue_route.sh), about three minutes at two threads
continue-route-check:
	bash tests/check_continue_route.sh build/continue_route_trial

resume-final:
	$(ORFS_LAYOUT) do-finish do-gds
	$(MAKE) --no-print-directory eco-only

early:
	signoff run signoff/douai_rop.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Every check reports even when one before it fails
check-floorplan:
	status=0; \
	openroad -no_splash -python -exit tests/check_floorplan.py $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/3_place.odb flow/config.mk \
	  || status=$$?; \
	openroad -no_splash -python -exit tests/check_blend_ring.py $(FLOW_RESULTS)/3_place.odb || status=$$?; \
	openroad -no_splash -python -exit tests/check_supplies.py $(FLOW_RESULTS)/3_place.odb || status=$$?; \
	exit $$status

# Placement picture, cells coloured by unit
PICTURE_ODB ?= $(FLOW_RESULTS)/3_place.odb
PICTURE_PNG ?= $(FLOW_REPORTS)/place_units.png

picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=$(FLOW_REPORTS)/instance_boxes.txt \
	  openroad -no_splash -exit flow/picture/dump_instances.tcl
	$(PYTHON_EXE) flow/picture/render_units.py $(FLOW_REPORTS)/instance_boxes.txt $(PICTURE_PNG) 320 640
