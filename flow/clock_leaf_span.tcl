# Leaf nets of a clock tree whose register sinks lie far apart
# The tree builder clusters sinks by count as well as by distance, so a small
# tree can give one leaf to registers that lie in two places: on run
# third_full_pass, one clk_sens leaf buffer beside the sensor interface also
# clocked the three flops of the sensor reset synchronizer, 100 um away at
# the south edge, and their clock pins saw 116 ps of slew at TT (limit 60).
# Each such leaf is split at the widest gap between its sinks, along the axis
# on which they spread most, and the group farther from the leaf's driver
# gets a buffer of its own at its centre, fed from the leaf net.

# Register clock pins (inputs of cells other than buffers and inverters) on
# the leaf nets below root_net
proc clock_leaf_nets {block root_net_name} {
  set leaves {}
  set pending [list [$block findNet $root_net_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0 && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc split_wide_clock_leaves {block root_net_names max_span_um buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($max_span_um * $dbu)}]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "clock_leaf_span: no cell $buffer_cell"
  }
  set index 0
  foreach root $root_net_names {
    foreach leaf [clock_leaf_nets $block $root] {
      lassign $leaf net sinks
      set points {}
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set xs [lmap p $points {lindex $p 1}]
      set ys [lmap p $points {lindex $p 2}]
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {max($span_x, $span_y) <= $max_span} {
        continue
      }
      # Widest gap along the axis of the larger spread
      set axis [expr {$span_y > $span_x ? 2 : 1}]
      set sorted [lsort -integer -index $axis $points]
      set gap 0
      set cut 1
      for {set i 1} {$i < [llength $sorted]} {incr i} {
        set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$step > $gap} {
          set gap $step
          set cut $i
        }
      }
      set low [lrange $sorted 0 [expr {$cut - 1}]]
      set high [lrange $sorted $cut end]
      # The group farther from the driver moves to the new buffer
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set driver [expr {$axis == 1 ? $driver_x : $driver_y}]
      set low_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $low {lindex $p $axis}]]] / [llength $low]}]
      set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $high {lindex $p $axis}]]] / [llength $high]}]
      set far [expr {abs($low_mean - $driver) > abs($high_mean - $driver) ? $low : $high}]
      set centre_x [expr {round([::tcl::mathop::+ {*}[lmap p $far {lindex $p 1}]] / double([llength $far]))}]
      set centre_y [expr {round([::tcl::mathop::+ {*}[lmap p $far {lindex $p 2}]] / double([llength $far]))}]

      set buffer [odb::dbInst_create $block $master clock_span_buffer_$index]
      set far_net [odb::dbNet_create $block clock_span_$index]
      $far_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $far_net
      foreach p $far {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      $buffer setLocation $centre_x $centre_y
      $buffer setPlacementStatus PLACED
      puts [format "clock_leaf_span: %s spread %.1f x %.1f um; %d of %d sinks moved to clock_span_%d at (%.1f, %.1f) um" \
        [$net getName] [expr {$span_x / double($dbu)}] [expr {$span_y / double($dbu)}] \
        [llength $far] [llength $sinks] $index [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
      incr index
    }
  }
  puts "clock_leaf_span: $index leaf nets split (sinks over $max_span_um um apart)"
  return $index
}
