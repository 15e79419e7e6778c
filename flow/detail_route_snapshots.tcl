# Detailed route: write the routed database after every iteration of the
# router, as drt_iter<N>.odb in the results folder's drt_snapshots. Each one
# is a complete routed database. On this machine one iteration of the first
# three takes an hour or more at twelve threads (runs second_full_pass and
# third_full_pass), so a run that is stopped keeps its last finished
# iteration; a later detailed_route on such a database starts from its
# wires (the router rips up only what it has to on a routed design).
set drt_snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
file mkdir $drt_snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $drt_snapshot_dir
puts "detail_route_snapshots: routed database after each iteration in $drt_snapshot_dir"
