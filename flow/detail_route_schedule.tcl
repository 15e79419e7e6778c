# The detailed router's search-and-repair schedule, one row per iteration,
# as the installed OpenROAD runs it when detailed_route is left to itself
# (its own table of iterations 0 to 64). flow/continue_route.tcl steps
# through the same rows with drt::step_dr, so that a route stopped after an
# iteration goes on where the stock schedule would have gone.
#
# Columns, in the order that drt::step_dr takes them: clip size in global
# cells, clip offset, maze iterations per clip, DRC cost, marker cost,
# fixed-shape cost, marker decay, rip-up mode (0 DRC: only nets at
# violation markers; 1 ALL: every net of every clip; 2 NEARDRC: nets near
# markers), follow guides (1) or not (0).
#
# The costs are the router's route-shape cost (8) and marker cost (32)
# times the factors of the stock table.

namespace eval detail_route_schedule {
  variable shape 8
  variable marker 32

  # Each row: size offset maze_iterations drc_factor marker_factor
  # fixed_shape_factor decay mode follow_guide, with the marker factor of
  # iteration 0 zero and those of iterations 1 and 2 standing for one
  # route-shape cost (flagged by the negative factor -1)
  variable rows {
    {7  0  3  1  0  1 0.950 1 1}
    {7 -2  3  1 -1  1 0.950 1 1}
    {7 -5  3  1 -1  1 0.950 1 1}
    {7  0  8  1  1  2 0.950 0 0}
    {7 -1  8  1  1  2 0.950 0 0}
    {7 -2  8  1  1  2 0.950 0 0}
    {7 -3  8  1  1  2 0.950 0 0}
    {7 -4  8  1  1  2 0.950 0 0}
    {7 -5  8  1  1  2 0.950 0 0}
    {7 -6  8  1  1  2 0.950 0 0}
    {7  0  8  2  1  3 0.950 0 0}
    {7 -1  8  2  1  3 0.950 0 0}
    {7 -2  8  2  1  3 0.950 0 0}
    {7 -3  8  2  1  3 0.950 0 0}
    {7 -4  8  2  1  3 0.950 0 0}
    {7 -5  8  2  1  4 0.950 0 0}
    {7 -6  8  2  1  4 0.950 0 0}
    {7 -3  8  1  1  4 0.950 1 0}
    {7  0  8  4  1  4 0.950 0 0}
    {7 -1  8  4  1  4 0.950 0 0}
    {7 -2  8  4  1 10 0.950 0 0}
    {7 -3  8  4  1 10 0.950 0 0}
    {7 -4  8  4  1 10 0.950 0 0}
    {7 -5  8  1  1 10 0.950 2 0}
    {7 -6  8  4  1 10 0.950 0 0}
    {5 -2  8  1  1 10 0.950 1 0}
    {7  0  8  8  2 10 0.950 0 0}
    {7 -1  8  8  2 10 0.950 0 0}
    {7 -2  8  8  2 10 0.950 0 0}
    {7 -3  8  8  2 10 0.950 0 0}
    {7 -4  8  1  1 50 0.950 2 0}
    {7 -5  8  8  2 50 0.950 0 0}
    {7 -6  8  8  2 50 0.950 0 0}
    {3 -1  8  1  1 50 0.950 1 0}
    {7  0  8 16  4 50 0.950 0 0}
    {7 -1  8 16  4 50 0.950 0 0}
    {7 -2  8 16  4 50 0.950 0 0}
    {7 -3  8  1  1 50 0.950 2 0}
    {7 -4  8 16  4 50 0.950 0 0}
    {7 -5  8 16  4 50 0.950 0 0}
    {7 -6  8 16  4 100 0.990 0 0}
    {3 -2  8  1  1 100 0.990 1 0}
    {7  0 16 16  4 100 0.990 0 0}
    {7 -1 16 16  4 100 0.990 0 0}
    {7 -2 16  1  1 100 0.990 2 0}
    {7 -3 16 16  4 100 0.990 0 0}
    {7 -4 16 16  4 100 0.990 0 0}
    {7 -5 16 16  4 100 0.990 0 0}
    {7 -6 16 16  4 100 0.990 0 0}
    {3  0  8  1  1 100 0.990 1 0}
    {7  0 32 32  8 100 0.999 0 0}
    {7 -1 32  1  1 100 0.999 2 0}
    {7 -2 32 32  8 100 0.999 0 0}
    {7 -3 32 32  8 100 0.999 0 0}
    {7 -4 32 32  8 100 0.999 0 0}
    {7 -5 32 32  8 100 0.999 0 0}
    {7 -6 32 32  8 100 0.999 0 0}
    {3 -1  8  1  1 100 0.999 1 0}
    {7  0 64  1  1 100 0.999 2 0}
    {7 -1 64 64 16 100 0.999 0 0}
    {7 -2 64 64 16 100 0.999 0 0}
    {7 -3 64 64 16 100 0.999 0 0}
    {7 -4 64 64 16 100 0.999 0 0}
    {7 -5 64 64 16 100 0.999 0 0}
    {7 -6 64 64 16 100 0.999 0 0}
  }

  proc last {} {
    variable rows
    return [expr {[llength $rows] - 1}]
  }

  # The nine arguments of drt::step_dr for iteration $iteration
  proc arguments {iteration} {
    variable rows
    variable shape
    variable marker
    if {$iteration < 0 || $iteration > [last]} {
      error "detail_route_schedule: no iteration $iteration in the schedule (0 to [last])"
    }
    lassign [lindex $rows $iteration] size offset maze drc_factor marker_factor fixed_factor decay mode follow
    set marker_cost [expr {$marker_factor < 0 ? $shape : $marker_factor * $marker}]
    return [list $size $offset $maze [expr {$drc_factor * $shape}] $marker_cost \
      [expr {$fixed_factor * $shape}] $decay $mode $follow]
  }

  # Rip-up mode of iteration $iteration: 0 DRC, 1 ALL, 2 NEARDRC
  proc mode {iteration} {
    return [lindex [arguments $iteration] 7]
  }
}
