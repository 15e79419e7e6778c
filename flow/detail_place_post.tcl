# After detailed placement.
#
# Port buffers at their ports. Each port that switches has a buffer of its
# own, the only cell on the port's net; the timing-driven global placement
# draws that buffer towards the logic it serves. On the routed database of
# run ninth_full_pass the scan chains' output buffers stood 60 to 110 um from
# their south-edge pins (a BUFx2 driving the whole wire), and the written
# timing model gave those outputs up to 6.1 ps less clock to output than
# flat timing on sign-off's parasitics (fast corner). The 22 outputs of 350
# more than 1 ps off (the plan's tolerance) all had their buffer 15 um or
# more from the pin; the 246 whose buffer stood within 5 um of it were all
# within 0.55 ps. Each such buffer goes
# to the core site nearest its pin; the legalizer then places it and moves
# its neighbours aside. The clock ports keep their buffers where the tree
# puts them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set far 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  if {[string match clk_* [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
  if {$distance < 2.0} {
    continue
  }
  set far [expr {max($far, $distance)}]
  $inst setLocation $x $y
  incr moved
}
puts [format "detail_place_post: %d port buffers moved to their pins, the farthest by %.1f um" $moved $far]
if {$moved > 0} {
  detailed_placement
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    error "detail_place_post: $violations placement violations after moving the port buffers"
  }
}

# Supplies of the buffers that the timing-driven global placement inserted:
# the grid's connections were made before they existed, and without this
# they stay open until the clock tree stage
global_connect

# The scan enable as a balanced buffer tree (flow/scan_enable_tree.tcl)
source $::env(FLOW_DIR)/scan_enable_tree.tcl
scan_enable_tree $block
global_connect
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  error "detail_place_post: $violations placement violations after the scan enable tree"
}
