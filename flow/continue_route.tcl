# Detailed route continued from the routed database that the router wrote
# after its iteration N (make continue-route DRT_SNAPSHOT=N), on the stock
# schedule from iteration N+1 (flow/detail_route_schedule.tcl).
#
# The router runs in single-step mode: pin access as in a full run, then
# one drt::step_dr per iteration. A database read from disk carries no
# violation markers. A repair-only iteration (rip-up mode DRC or NEARDRC)
# with no markers returns at once without routing, and so does an
# iteration that routes every clip (mode ALL) once the router's own
# iteration count is 2 or more: from the snapshot of iteration 1, with the
# count brought to 2, iteration 2 routed nothing and reported no violation
# (on this design and on the small trial design). So one repair-only step
# with no markers brings the count to 1, whatever N is, and the rows of the
# schedule from N+1 follow with the count N-1 behind the row number. The
# first row run must be one of mode ALL, so N is 0, 1 or the number of
# another iteration before a row of mode ALL.
#
# DRT_END_ITERATION (default: the schedule's last) ends the run after that
# iteration with the violations it leaves, so that a long route can be
# split; the routed database is then 5_2_route.odb as the flow's detailed
# route writes it.
#
# After the router, drt::check_drc checks the whole routed design: when the
# router reports no violation but the check finds some, the run fails, and
# no database is written.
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

# One repair-only step with no markers: it routes nothing and brings the
# router's iteration count to 1
drt::step_dr {*}[detail_route_schedule::arguments 3]
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  error "continue_route: the first step was to route nothing, but left $violations violations"
}
puts "continue_route: iteration count brought to 1 without routing"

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

# The whole design checked again, apart from the router's own count
set drc_report $::env(REPORTS_DIR)/5_2_route_continue_drc.rpt
file delete -force $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "continue_route: drt::check_drc wrote no report"
}
set stream [open $drc_report]
set checked [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "continue_route: drt::check_drc found $checked violations, the router reported $violations"
if {$checked > 0 && $violations == 0} {
  error "continue_route: the router reported no violation, but drt::check_drc found $checked"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "continue_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "continue_route: database written"
