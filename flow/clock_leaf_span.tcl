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

# Leaf buffers far from their registers
# The tree builder can leave a small tree's buffers beside its root: on run
# eighth_full_pass every clk_axi leaf buffer stood within 5 um of the port's
# balance chain, 34 to 59 um from the registers it clocks (the AXI read-data
# registers at the west of the south edge), and those registers' clock pins
# saw 65 to 70 ps of slew at SS on placement estimates from a buffer whose
# own output had 22 ps (on run seventh_full_pass 83.8 ps at TT after
# routing, limit 60). A leaf buffer farther than max_distance_um from the
# centre of its registers is moved to that centre, so that the long wire is
# on the net above it, whose only loads are buffer inputs. A leaf that also
# feeds a buffer (such as the far group's buffer of split_wide_clock_leaves)
# stays: moving it would lengthen the wire to that buffer.
proc move_far_leaf_buffers {block root_net_names max_distance_um} {
  set dbu [$block getDbUnitsPerMicron]
  set max_distance [expr {$max_distance_um * $dbu}]
  set moved 0
  foreach root $root_net_names {
    foreach leaf [clock_leaf_nets $block $root] {
      lassign $leaf net sinks
      set driver [[$net getFirstOutput] getInst]
      set name [[$driver getMaster] getName]
      if {![string match BUF* $name] && ![string match INV* $name]} {
        continue
      }
      # The tree builder's dummy loads (buffers and inverters that drive
      # nothing) go with the leaf buffer
      set feeds_buffer 0
      set dummies {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_name [[$load getMaster] getName]
        if {![string match BUF* $load_name] && ![string match INV* $load_name]} {
          continue
        }
        if {[[$load findITerm Y] getNet] eq "NULL"} {
          lappend dummies $load
        } else {
          set feeds_buffer 1
        }
      }
      if {$feeds_buffer} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set centre_x [expr {$sum_x / [llength $sinks]}]
      set centre_y [expr {$sum_y / [llength $sinks]}]
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {$distance <= $max_distance} {
        continue
      }
      # The cell's origin so that its centre lands on the registers' centre
      set x [expr {round($centre_x - ([$box xMax] - [$box xMin]) / 2.0)}]
      set y [expr {round($centre_y - ([$box yMax] - [$box yMin]) / 2.0)}]
      foreach inst [concat [list $driver] $dummies] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      puts [format "clock_leaf_span: %s (%s, %d sinks, %d dummy loads) moved %.1f um to the centre of its registers (%.1f, %.1f) um" \
        [$driver getName] $name [llength $sinks] [llength $dummies] [expr {$distance / $dbu}] \
        [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
      incr moved
    }
  }
  puts "clock_leaf_span: $moved leaf buffers moved (over $max_distance_um um from their registers)"
  return $moved
}
