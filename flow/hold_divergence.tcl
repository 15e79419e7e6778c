# Hold repair where the short path leaves the long one
#
# A write-data input of an SRAM is reached by two kinds of path: the data
# word itself, a few gates from its register, and the word select, a fanout
# tree of several hundred picoseconds that meets the data in the last gates
# before the pin. The flow's hold repair puts its delay cells on the net at
# the pin, where both kinds pass, so each cell also lengthens the long path,
# and the repair stops at the setup margin (RSZ-0064) with the pin still
# short. Here each short endpoint's fastest path is walked back from the
# endpoint, and its delay cell goes on the input pin of that path whose
# setup slack (worst path through the pin, any corner) is the largest: that
# is a pin that only short paths pass. A pin gets a cell only if its setup
# slack keeps the margin after the cell's delay at the slow corner.
#
# Procedures only. The caller loads the design, the constraints and the
# global routes, and writes the database afterwards.

namespace eval hold_divergence {
  # Delay of each delay cell at the slow corner on a short net, with room
  # for its load, from run sixth_full_pass (96 to 139 ps for HB4xp67)
  variable slow_cost_ps [dict create HB4xp67_ASAP7_75t_R 140.0 HB3xp67_ASAP7_75t_R 110.0 \
                           HB2xp67_ASAP7_75t_R 80.0 HB1xp67_ASAP7_75t_R 50.0]
  # Delay of each at the fast corner, the smallest seen (same run)
  variable fast_gain_ps [dict create HB4xp67_ASAP7_75t_R 45.0 HB3xp67_ASAP7_75t_R 35.0 \
                           HB2xp67_ASAP7_75t_R 25.0 HB1xp67_ASAP7_75t_R 15.0]
  variable added 0
}

# Setup slack in ps through a pin: the worst path through it at any corner
proc hold_divergence::setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return [expr {$slack * 1.0}]
}

# The smallest delay cell that gives the missing delay at the fast corner;
# the largest if none does
proc hold_divergence::cell_for {missing_ps} {
  variable fast_gain_ps
  foreach cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    if {[dict get $fast_gain_ps $cell] >= $missing_ps} {
      return $cell
    }
  }
  return HB4xp67_ASAP7_75t_R
}

# One round over the paths short of target_ps at the fast scene, to the
# pins to_pins only if given. Returns a dict: short (paths short), placed
# (cells added), blocked (paths with no pin that keeps the setup margin)
proc hold_divergence::round {target_ps setup_margin_ps fast_scene {to_pins {}}} {
  variable slow_cost_ps
  variable added
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Names first: a later timing query frees this one's path ends
  # An SRAM data input is the end of one short path for each word that its
  # select can pick, each with a gate of its own: up to eight of them per
  # endpoint and round
  set shorts {}
  set to {}
  if {[llength $to_pins] > 0} {
    set to [list -to $to_pins]
  }
  foreach path_end [find_timing_paths -path_delay min -scenes $fast_scene {*}$to \
                      -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint \
                      -slack_max $target_ps] {
    set pins {}
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend shorts [list [get_full_name [get_property $path_end endpoint]] \
                      [get_property $path_end slack] $pins]
  }

  # For each short endpoint, the input pin on its path with the most setup
  # slack; one cell for each chosen pin, sized for the shortest endpoint
  set chosen [dict create]
  set blocked 0
  foreach short $shorts {
    lassign $short endpoint slack pins
    set missing [expr {$target_ps - $slack}]
    set best ""
    set best_slack -1e9
    foreach name [lrange $pins 1 end] {
      set pin [get_pins $name]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set setup [setup_slack $pin]
      if {$setup > $best_slack} {
        set best $name
        set best_slack $setup
      }
    }
    set cell [cell_for $missing]
    if {$best eq "" || $best_slack < $setup_margin_ps + [dict get $slow_cost_ps $cell]} {
      incr blocked
      continue
    }
    if {![dict exists $chosen $best] || [dict get $chosen $best] < $missing} {
      dict set chosen $best $missing
    }
  }

  dict for {name missing} $chosen {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [cell_for $missing] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_divergence_$added -net_name hold_divergence_net_$added
    incr added
  }
  return [dict create short [llength $shorts] placed [dict size $chosen] blocked $blocked]
}

# Rounds until no path is short, or none of the short ones can take a cell.
# Each round's cells are legalized and their nets routed incrementally, and
# the next round times them on those routes.
proc hold_divergence::repair {target_ps setup_margin_ps fast_scene max_rounds {to_pins {}}} {
  # The legalizer's grid is set up by its first run; insert_buffer needs it
  detailed_placement
  for {set round 1} {$round <= $max_rounds} {incr round} {
    global_route -start_incremental
    set result [round $target_ps $setup_margin_ps $fast_scene $to_pins]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts [format "hold_divergence: round %d, %d paths under %.1f ps at %s, %d delay cells added, %d paths held back by setup" \
      $round [dict get $result short] $target_ps $fast_scene [dict get $result placed] [dict get $result blocked]]
    if {[dict get $result placed] == 0} {
      break
    }
  }
}
