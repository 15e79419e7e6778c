# OpenROAD-flow-scripts settings for douai_rop, run from the repository root (flow/flow.mk)
export BLOCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(BLOCK_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = douai_rop
export DESIGN_NICKNAME = douai_rop

# Sources: the sign-off file list, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(BLOCK_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BLOCK_ROOT)/design.json))
export SDC_FILE = $(FLOW_DIR)/douai_rop.sdc
export FLOW_SDC_FILE = $(FLOW_DIR)/douai_rop.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Macros: the kit's register file (typical view only) and the sensor
export SENSOR_VIEWS ?= $(BLOCK_ROOT)/macros/therm_sensor
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SENSOR_VIEWS)/therm_sensor.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SENSOR_VIEWS)/therm_sensor_tt.lib
export GDS_ALLOW_EMPTY = (fake.*|therm_sensor)

# Synthesis at the slow corner, mapped for speed; SLVT stays under 35% of cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Timing at the slow and the fast corner from placement on
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SENSOR_VIEWS)/therm_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SENSOR_VIEWS)/therm_sensor_ff.lib

# Floorplan: scan flops and outline; the router's M7 grid leaves out the reserved tracks
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# The platform sets MAKE_TRACKS after this file is read
override export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export POST_TAPCELL_TCL = $(FLOW_DIR)/channel_rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_finish.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io_placement.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement: the blend lanes' registers fixed in four strips around the
# sensor's keep-out through both global placements (flow/blend_ring.tcl,
# flow/blend_ring_release.tcl); the scan chains are stitched by location
# after the first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/blend_ring.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/blend_ring_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
# No placement padding. Run fourth_full_pass placed with one site either side
# of every cell (PLACE_DENSITY 0.60), since 11,031 of third_full_pass's
# 38,872 first-iteration violations were M2 end-of-line keep-outs between
# abutting cells: the first iteration counted the same violations within 2%
# at every tenth, ran 10 to 17% slower, and the wire grew 4%
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire estimates with the clock on its own layers. The flow's scripts read
# LAYER_PARASITICS_FILE in every stage's session (in its place, the
# platform's own file with clock wires at 0.051 ohm/um); SET_RC_TCL names the
# same file for the project's own sessions, and the platform sets it after
# this file is read
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
override export SET_RC_TCL = $(FLOW_DIR)/set_rc.tcl

# Clock tree: a placed trunk, the SRAM clock pins on the register tree, and
# in place of the stage's own repair one on the constraints read again with
# the tree's latencies. Sink clusters at most 30 um across: with 50 um, the
# leaf nets of sparse clock-gate groups reached 100-140 um of wire and 95 ps
# clock slew at TT (run first_full_pass)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Repair margins. Run third_full_pass read setup -8.6 ps and hold +4 ps at
# global route, but -64.2 ps (SS) and -9.7 ps (FF) in sign-off on the routed
# wires. An ECO after detailed route is no way round it at this size: on
# that run's routed database, the ECO's router needed 27 minutes for the
# first fifth of its first iteration at 8 threads (run eco_trial_drt1), and
# on a routed database its first three iterations each cover the whole die.
# So the repairs before routing aim past zero, from the tree on
export HOLD_SLACK_MARGIN = 12
# Slew: on run seventh_full_pass sign-off found 159 pins over the 320 ps
# limit at SS on the routed wires (worst 383 ps, 20% over), on nets that the
# repairs before routing had seen under it; they repair to 20% below it
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 50
export SETUP_SLACK_MARGIN = 30

# Routing: clocks on M4 to M7, signals on M2 to M7
export MIN_CLK_ROUTING_LAYER = M4

# Global-route capacity by layer: less on M2 and M3, more use of M6 and M7
# (flow/global_route_layers.tcl); read at global route, not by the placer
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
# After global route's repair, hold repair at the points where short paths
# leave long ones (flow/global_route_post.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
# Detailed route keeps the database of every finished iteration
# (flow/detail_route_snapshots.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_snapshots.tcl
