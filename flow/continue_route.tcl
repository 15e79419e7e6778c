# Detailed route continued from a routed database that the router wrote
# after one of its iterations (make continue-route DRT_SNAPSHOT=N). On a
# routed design the router keeps the existing wires and works on the
# violations that they leave. It writes its own snapshots in
# drt_snapshots_continued and ends as the flow's detailed route does, with
# 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots_continued
file mkdir $snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_dir

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "continue_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "continue_route: database written"
