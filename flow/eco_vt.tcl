# Threshold-voltage swap on the setup paths of a routed database
#
# In the kit the RVT, LVT and SLVT variants of a cell (suffixes _R, _L,
# _SL) have the same outline and the same pin shapes; their LEFs differ only
# in the implant layers of the obstructions. A swap to a faster variant
# therefore keeps every wire. Each round takes the setup paths of the slow
# corner under the target, and moves each cell on them one step, R to L or
# L to SL; a swap is taken back if it leaves a hold path through the cell
# at the fast corner under the hold floor (the smaller of the margin and
# the slack it had before). The share of SLVT cells stays at most
# max_share. Delay cells (HB*) are left alone, since their delay is their
# purpose, and so are macros and the clock network.
#
# Procedures only; the caller has loaded the design with its parasitics.

namespace eval eco_vt {
  variable faster [dict create R L L SL]
  # {instance old master new master} of every swap kept
  variable swaps {}
}

# Layer and box of each pin shape of a master, by terminal name
proc eco_vt::pin_shapes {master} {
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

# The next faster variant of a master with the same outline and pin shapes,
# or "" if there is none
proc eco_vt::faster_master {master} {
  variable faster
  variable checked
  set name [$master getName]
  if {[info exists checked($name)]} {
    return $checked($name)
  }
  set checked($name) ""
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour] || ![dict exists $faster $flavour]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
  if {$other eq "NULL"} {
    return ""
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  if {[pin_shapes $other] ne [pin_shapes $master]} {
    error "eco_vt: $name and [$other getName] differ in their pin shapes"
  }
  set checked($name) [$other getName]
  return $checked($name)
}

# Whether a pin is a top-level port's. Its name has no instance part. The
# pin property is_clock stops OpenROAD with a segmentation fault on such a
# pin (an output port on a setup path of run ninth_full_pass's routed
# database), and get_pins finds no pin by a port's name.
proc eco_vt::port_pin {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

# Whether two master names are threshold-voltage variants of one cell
proc eco_vt::variants {a b} {
  return [expr {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $a -> stem_a] && [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $b -> stem_b]
                && $stem_a eq $stem_b}]
}

# Logic cells and SLVT cells among them, {total slvt}, counted as
# tests/check_slvt.py counts them
proc eco_vt::slvt_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set kind [$master getType]
    if {$kind ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# Worst hold slack in ps at the cell's output pins, any corner
proc eco_vt::hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Rounds of swaps on the setup paths under target_ps at the corner slow.
# Returns the number of swaps kept.
proc eco_vt::repair {target_ps hold_margin_ps max_share slow max_rounds} {
  variable swaps
  set kept 0
  lassign [slvt_count] total slvt
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # Names first: a later timing query frees this one's path ends
    set candidates {}
    set paths 0
    foreach path_end [find_timing_paths -path_delay max -scenes $slow -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $target_ps] {
      incr paths
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} {
          continue
        }
        # An output port ends the path: no cell to swap
        if {[port_pin $pin]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[get_property $pin is_clock]} {
          continue
        }
        lappend candidates [get_full_name $inst]
      }
    }
    if {$paths == 0} {
      break
    }
    set tried 0
    set round_swaps {}
    foreach name [lsort -unique $candidates] {
      set inst [get_cells $name]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {[$master isBlock] || [string match HB* [$master getName]]} {
        continue
      }
      set new [faster_master $master]
      if {$new eq ""} {
        continue
      }
      if {[string match *_SL $new] && $slvt + 1 > $max_share * $total} {
        continue
      }
      set floor [expr {min($hold_margin_ps, [hold_slack $inst])}]
      set old [$master getName]
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      incr tried
      if {[hold_slack $inst] < $floor} {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        continue
      }
      if {[string match *_SL $new]} {
        incr slvt
      }
      lappend round_swaps [list $name $old $new]
    }
    lappend swaps {*}$round_swaps
    incr kept [llength $round_swaps]
    puts [format "eco_vt: round %d, %d paths under %.1f ps at %s, %d cells tried, %d swaps kept, SLVT share %.2f%%" \
      $round $paths $target_ps $slow $tried [llength $round_swaps] [expr {100.0 * $slvt / $total}]]
    if {[llength $round_swaps] == 0} {
      break
    }
  }
  return $kept
}

# Slew: the driver of each net with a pin over the slew limit at a corner
# moves one step faster, which gives it more drive on the same wire. Delay
# cells are swapped too here; a swap is taken back if the hold floor (as
# above) is broken, or if the worst slew on the net does not fall.
# slew_pins is a procedure that returns the pins over the limit at a corner.
# Returns the number of swaps kept.
proc eco_vt::repair_slew {slew_pins hold_margin_ps max_share max_rounds} {
  variable swaps
  set kept 0
  lassign [slvt_count] total slvt
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set drivers {}
    set pins 0
    foreach corner $::env(CORNERS) {
      foreach name [$slew_pins $corner] {
        incr pins
        # A port is named without an instance part
        if {[string first / $name] < 0} {
          set net [get_nets -quiet -of_objects [get_ports $name]]
        } else {
          set net [get_nets -quiet -of_objects [get_pins $name]]
        }
        if {$net eq ""} {
          continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 1} {
          lappend drivers [get_full_name $driver]
        }
      }
    }
    if {$pins == 0} {
      break
    }
    set tried 0
    set round_swaps {}
    foreach name [lsort -unique $drivers] {
      set driver [get_pins $name]
      set inst [get_cells -of_objects $driver]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isBlock] || [get_property $driver is_clock]} {
        continue
      }
      set new [faster_master $master]
      if {$new eq "" || ([string match *_SL $new] && $slvt + 1 > $max_share * $total)} {
        continue
      }
      set net [get_nets -of_objects $driver]
      set slew_before [net_slew $net]
      set floor [expr {min($hold_margin_ps, [hold_slack $inst])}]
      set old [$master getName]
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      incr tried
      if {[hold_slack $inst] < $floor || [net_slew $net] >= $slew_before} {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        continue
      }
      if {[string match *_SL $new]} {
        incr slvt
      }
      lappend round_swaps [list [get_full_name $inst] $old $new]
    }
    lappend swaps {*}$round_swaps
    incr kept [llength $round_swaps]
    puts [format "eco_vt: slew round %d, %d pins over the limit, %d drivers tried, %d swaps kept, SLVT share %.2f%%" \
      $round $pins $tried [llength $round_swaps] [expr {100.0 * $slvt / $total}]]
    if {[llength $round_swaps] == 0} {
      break
    }
  }
  return $kept
}

# Worst slew in ps on the pins of a net, any corner
proc eco_vt::net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[catch {get_property $pin slew_max} slew]} {
      error "eco_vt: no slew of [get_full_name $pin]: $slew"
    }
    if {$slew ne "" && $slew ne "INF"} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
