# Port registers' clock arrival on the routed database (ECO step).
#
# Sign-off holds each register on a port path to within 5% of the period
# (45.5 ps) of its clock's mean register arrival, at every corner. On the
# routed database of run ninth_full_pass (its detailed route's iteration 3,
# sign-off's extraction) 112 clk_core registers arrived more than 45.5 ps
# after the mean at SS, up to 77.9 ps (u_frag_in.skid_q[248]), and none more
# than 39.5 ps before it. The late ones share a branch: a BUFx12f of the
# fourth level driving 11 loads on 63.8 fF (63.8 ps), whose slope makes the
# BUFx8 leaf below it 94.6 ps.
#
# A late port register's clock is brought earlier by moving the buffers on
# its clock path to the next faster threshold voltage of the same footprint
# and pin shapes, which keeps every wire (flow/eco_vt.tcl): in each round,
# for each port register still over the target, the lowest buffer on its
# path that can still move. A buffer moves only if every register below it
# stays within the target of its clock's mean at every corner after the
# largest step that a swap gives (otherwise it is tried alone and measured),
# and only if no SRAM clock pin lies below it,
# so that the SRAM clock offsets stay as the tree set them. Where a round's
# swaps leave the worst hold slack at the fast corner under the floor, the
# swaps above the registers that launch the failing hold paths, and those
# that load a net on the clock path of either end, are taken back (the
# rest, after three attempts); a cell taken back is not tried again.
#
# Procedures only; the caller has loaded the design with its parasitics and
# sourced flow/eco_vt.tcl, flow/eco_timing.tcl and flow/clock_port_skew.tcl.

namespace eval eco_port_skew {
  # Cells of the clock tree that may move: buffers, inverters and clock gates
  variable movable {BUF* INV* ICG*}
  # The most that one step brings a register's clock forward, in ps; a cell
  # moves only if every register below it stays within the target after
  # such a step
  variable max_step_ps 15.0
  # Cells tried alone in a round, each with its own measurement
  variable max_probes 4
}

# The clock cell driving a net, or "" at the port or at a cell that is no
# clock buffer, inverter or gate
proc eco_port_skew::driver_of {net} {
  variable movable
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  foreach pattern $movable {
    if {[string match $pattern $master]} {
      return $inst
    }
  }
  return ""
}

# The clock input of a clock cell
proc eco_port_skew::input_net {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock cells from a clock pin up to the tree's root, nearest first
proc eco_port_skew::path_up {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      break
    }
    lappend path $inst
    set net [input_net $inst]
  }
  return $path
}

# Offsets in ps from the clock's mean, {register clock pin name {corner ps}},
# for clk_core and clk_axi registers
proc eco_port_skew::offsets {} {
  set offsets [dict create]
  foreach clock {clk_core clk_axi} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] == 0} {
      error "eco_port_skew: no mean clock arrival for $clock"
    }
    dict for {pin corners} $pins {
      set by_corner [dict create]
      dict for {corner seconds} $corners {
        dict set by_corner $corner [expr {($seconds - [dict get $means $corner]) * 1e12}]
      }
      dict set offsets [get_full_name $pin] $by_corner
    }
  }
  return $offsets
}

# The worst signed offset over the corners: the one farthest from zero
proc eco_port_skew::worst {by_corner} {
  set worst 0.0
  dict for {corner ps} $by_corner {
    if {abs($ps) > abs($worst)} {
      set worst $ps
    }
  }
  return $worst
}

# Rounds of swaps until every port register is within target_ps of its
# clock's mean at every corner, or nothing more can move. Returns the
# number of swaps kept.
proc eco_port_skew::repair {target_ps hold_margin_ps max_share max_rounds} {
  variable max_step_ps
  variable max_probes
  set block [ord::get_db_block]

  # Port registers' clock pins
  set port_pins {}
  foreach cell [port_skew::registers] {
    set pin [port_skew::clock_pin $cell]
    if {$pin ne ""} {
      lappend port_pins [get_full_name $pin]
    }
  }
  if {[llength $port_pins] == 0} {
    error "eco_port_skew: no port registers found"
  }

  # Below each clock cell: the register clock pins, and whether an SRAM
  # clock pin is there too
  set offsets [offsets]
  set below [dict create]
  set feeds_macro [dict create]
  dict for {name by_corner} $offsets {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    foreach inst [path_up $iterm] {
      dict lappend below [$inst getName] $name
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      foreach cell [path_up $iterm] {
        dict set feeds_macro [$cell getName] 1
      }
    }
  }

  set hold_before [lindex [eco_timing::wns_tns fast min] 0]
  set floor [expr {min($hold_margin_ps, $hold_before)}]
  lassign [eco_vt::slvt_count] total slvt
  set tried [dict create]
  set kept 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set far {}
    set worst_ps 0.0
    foreach name $port_pins {
      if {![dict exists $offsets $name]} {
        continue
      }
      set offset [worst [dict get $offsets $name]]
      set worst_ps [expr {max($worst_ps, abs($offset))}]
      if {$offset > $target_ps} {
        lappend far $name
      }
    }
    puts [format "eco_port_skew: round %d, %d port registers over %.1f ps after their clock's mean, the farthest %.1f ps from it" \
      $round [llength $far] $target_ps $worst_ps]
    if {[llength $far] == 0} {
      break
    }
    # For each far register, the lowest clock cell on its path that can move
    set chosen [dict create]
    set probes [dict create]
    foreach name $far {
      foreach inst [path_up [sta::sta_to_db_pin [get_pins $name]]] {
        set inst_name [$inst getName]
        if {[dict exists $tried $inst_name] || [dict exists $feeds_macro $inst_name]} {
          continue
        }
        if {[eco_vt::faster_master [$inst getMaster]] eq ""} {
          continue
        }
        set early_enough 1
        foreach register [dict get $below $inst_name] {
          dict for {corner ps} [dict get $offsets $register] {
            if {$ps - $max_step_ps < -$target_ps} {
              set early_enough 0
              break
            }
          }
          if {!$early_enough} {
            break
          }
        }
        if {!$early_enough} {
          # Tried alone after the round and kept only if every register
          # below it stays within the target; a cell higher up has this
          # one's registers below it too
          dict set probes $inst_name 1
          break
        }
        dict set chosen $inst_name 1
        break
      }
    }
    if {[dict size $chosen] == 0 && [dict size $probes] == 0} {
      break
    }
    set round_swaps {}
    foreach inst_name [dict keys $chosen] {
      dict set tried $inst_name 1
      set inst [$block findInst $inst_name]
      set old [[$inst getMaster] getName]
      set new [eco_vt::faster_master [$inst getMaster]]
      if {[string match *_SL $new] && $slvt + 1 > $max_share * $total} {
        continue
      }
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$new] 0]
      if {[string match *_SL $new]} {
        incr slvt
      }
      lappend round_swaps [list $inst_name $old $new]
    }
    # Hold: a faster clock at a register that launches a hold path takes
    # slack from it, and a faster cell's larger input pin slows the net that
    # feeds it and so its neighbours, which may clock either end of a hold
    # path. The swaps that act on a path under the floor in these two ways
    # are taken back, up to three times; then the rest of the round
    set hold [lindex [eco_timing::wns_tns fast min] 0]
    for {set attempt 1} {$hold < $floor && [llength $round_swaps] > 0} {incr attempt} {
      set back {}
      if {$attempt <= 3} {
        set launch_cells [dict create]
        set path_cells [dict create]
        foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
                            -endpoint_path_count 1 -slack_max $floor] {
          # The startpoint is the launching register's clock or data
          # output pin, or a port (named without an instance part)
          set start [get_full_name [get_property $path_end startpoint]]
          set end [get_full_name [get_property $path_end endpoint]]
          puts [format "eco_port_skew: hold %.1f ps at FF from %s to %s" [get_property $path_end slack] $start $end]
          foreach {name launch} [list $start 1 $end 0] {
            if {[string first / $name] < 0} {
              continue
            }
            set clock_pin [port_skew::clock_pin [get_cells -of_objects [get_pins $name]]]
            if {$clock_pin eq ""} {
              continue
            }
            foreach inst [path_up [sta::sta_to_db_pin $clock_pin]] {
              dict set path_cells [$inst getName] 1
              if {$launch} {
                dict set launch_cells [$inst getName] 1
              }
            }
          }
        }
        foreach swap $round_swaps {
          set inst_name [lindex $swap 0]
          set parent [driver_of [input_net [$block findInst $inst_name]]]
          if {[dict exists $launch_cells $inst_name]
              || ($parent ne "" && [dict exists $path_cells [$parent getName]])} {
            lappend back $swap
          }
        }
      }
      set how "acting on the failing paths"
      if {[llength $back] == 0} {
        set back $round_swaps
        set how "all of the round"
      }
      foreach swap $back {
        lassign $swap inst_name old new
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$old] 0]
        if {[string match *_SL $new]} {
          incr slvt -1
        }
        set round_swaps [lsearch -all -inline -not -exact $round_swaps $swap]
      }
      set hold [lindex [eco_timing::wns_tns fast min] 0]
      puts [format "eco_port_skew: round %d, %d clock cells taken back for hold (%s), now %.1f ps at FF (floor %.1f ps)" \
        $round [llength $back] $how \
        $hold $floor]
    }
    lappend eco_vt::swaps {*}$round_swaps
    incr kept [llength $round_swaps]
    puts [format "eco_port_skew: round %d, %d clock cells one step faster, hold %.1f ps at FF: %s" \
      $round [llength $round_swaps] $hold [join [lmap swap $round_swaps {lindex $swap 0}] " "]]
    set offsets [offsets]

    # Cells with registers near the early end below them, one at a time,
    # measured: kept if every register below stays within the target at
    # every corner and hold stays at the floor
    set probed 0
    foreach inst_name [dict keys $probes] {
      if {[dict exists $tried $inst_name] || $probed >= $max_probes} {
        continue
      }
      incr probed
      dict set tried $inst_name 1
      set inst [$block findInst $inst_name]
      set old [[$inst getMaster] getName]
      set new [eco_vt::faster_master [$inst getMaster]]
      if {[string match *_SL $new] && $slvt + 1 > $max_share * $total} {
        continue
      }
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$new] 0]
      set measured [offsets]
      set earliest 0.0
      foreach register [dict get $below $inst_name] {
        if {[dict exists $measured $register]} {
          set earliest [tcl::mathfunc::min $earliest {*}[dict values [dict get $measured $register]]]
        }
      }
      set hold [lindex [eco_timing::wns_tns fast min] 0]
      if {$earliest < -$target_ps || $hold < $floor} {
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$old] 0]
        puts [format "eco_port_skew: round %d, %s taken back: earliest register below %.1f ps, hold %.1f ps at FF" \
          $round $inst_name $earliest $hold]
        continue
      }
      if {[string match *_SL $new]} {
        incr slvt
      }
      lappend eco_vt::swaps [list $inst_name $old $new]
      incr kept
      set offsets $measured
      puts [format "eco_port_skew: round %d, %s one step faster alone: earliest register below %.1f ps, hold %.1f ps at FF" \
        $round $inst_name $earliest $hold]
    }
  }
  return $kept
}
