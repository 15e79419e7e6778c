# Clock gate cloning by location
# A gate whose registers spread over the die gets a deep tree of its own
# below it: its enable then loses that tree's delay, and its registers are
# balanced against the rest of the tree only coarsely. Each gate with more
# than gate_fanout registers, or with registers spread over more than
# gate_span (half-perimeter), is split by location into groups, and every
# group gets its own copy of the gate, on the same clock, enable and test
# enable, placed at the group's centre. The span limit keeps the leaf nets
# below the copies short: groups limited by count alone spread over up to
# 72 x 67 um, and their leaf nets reached 95 ps clock slew at TT
# (run first_full_pass).
set block [ord::get_db_block]
set gate_fanout 40
set gate_span [expr {round(60.0 * [$block getDbUnitsPerMicron])}]

proc split_by_location {sinks limit span_limit} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span_limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [split_by_location [lrange $sorted $half end] $limit $span_limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split_count 0
set clone_count 0
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_by_location $sinks $gate_fanout $gate_span]
  if {[llength $groups] == 1} {
    continue
  }
  set master [$gate getMaster]
  set inputs {}
  foreach pin_name {CLK ENA SE} {
    lappend inputs $pin_name [[$gate findITerm $pin_name] getNet]
  }
  set index 0
  foreach group $groups {
    # Centre of the group
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]

    # The first group keeps the gate and its net
    if {$index == 0} {
      set copy $gate
      set net $output_net
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$output_net getName]_copy$index"]
      $net setSigType CLOCK
      foreach {pin_name input_net} $inputs {
        [$copy findITerm $pin_name] connect $input_net
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split_count
}
puts "clock_gate_split: $split_count of [llength $gates] gates split, $clone_count copies added"
