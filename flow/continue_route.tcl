# Detailed route continued from the routed database that the router wrote
# after its iteration N (make continue-route DRT_SNAPSHOT=N), on the stock
# schedule from iteration N+1 (flow/detail_route_schedule.tcl).
#
# The router runs in single-step mode: pin access as in a full run, then
# one drt::step_dr per iteration. A database read from disk carries no
# violation markers, and a repair-only iteration (rip-up mode DRC or
# NEARDRC) with no markers returns at once without routing; so the first
# iteration run here must be one that routes every clip (mode ALL), as
# iterations 1 and 2 are, and the snapshot must be that of iteration 0 or 1
# (or of one before another ALL iteration). The repair-only iterations
# before it are run first with no markers: they route nothing and only
# bring the router's iteration count to N+1, which the workers read.
#
# DRT_END_ITERATION (default: the schedule's last) ends the run after that
# iteration with the violations it leaves, so that a long route can be
# split; the routed database is then 5_2_route.odb as the flow's detailed
# route writes it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/detail_route_schedule.tcl
load_design 5_2_route_start.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set snapshot $::env(DRT_SNAPSHOT)
set first [expr {$snapshot + 1}]
set end_iteration [detail_route_schedule::last]
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
  set end_iteration $::env(DRT_END_ITERATION)
}
if {$first > $end_iteration} {
  error "continue_route: nothing to run after iteration $snapshot (end iteration $end_iteration)"
}
if {[detail_route_schedule::mode $first] != 1} {
  error "continue_route: iteration $first repairs only at violation markers, and a database\
    read from disk has none; continue from the snapshot of an iteration before one of mode ALL"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -single_step_dr

# Iterations 0 to N: no markers, so each returns at once
for {set iteration 0} {$iteration < $first} {incr iteration} {
  if {[detail_route_schedule::mode $iteration] == 1} {
    set arguments [detail_route_schedule::arguments 3]
  } else {
    set arguments [detail_route_schedule::arguments $iteration]
  }
  drt::step_dr {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  if {$violations != 0} {
    error "continue_route: iteration $iteration was to route nothing, but left $violations violations"
  }
}
puts "continue_route: iteration count brought to $first without routing"

set violations -1
for {set iteration $first} {$iteration <= $end_iteration} {incr iteration} {
  set start [clock seconds]
  drt::step_dr {*}[detail_route_schedule::arguments $iteration]
  set violations [drt::detailed_route_num_drvs]
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  puts [format "continue_route: iteration %d (mode %d), %d violations, %.1f min" \
    $iteration [detail_route_schedule::mode $iteration] $violations $minutes]
  if {$violations == 0} {
    break
  }
}
drt::step_end
puts "continue_route: ended after iteration [expr {min($iteration, $end_iteration)}] with $violations violations"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "continue_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "continue_route: database written"
