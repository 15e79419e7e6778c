# Port registers on a leaf buffer of their own, one tree level up or down.
#
# Sign-off holds every register on a port path to within 5% of the period
# (45.5 ps) of its clock's mean register arrival, at every corner. Moving a
# far port register to another leaf net (flow/clock_port_skew.tcl) serves
# only where a leaf net near it arrives near the mean. Where a whole branch
# is late, no such net is near: on the tree of trial twelfth_trial the ten
# farthest port registers, the u_l2_req registers at the east edge, lay
# +63 ps from the mean on two leaves below one fourth-level buffer
# (placement parasitics).
#
# Each group of port registers that are still over the limit on one leaf net,
# on the same side of the mean, gets a leaf buffer of its own at the group's
# centre. A late group's buffer is fed from the net above its leaf buffer's
# driver, which takes one buffer stage out of its path; an early group's is
# fed from its own leaf net, which adds one. A group still late after one
# level goes one more level up, as long as it stays below the same clock
# gate. A move that leaves a group farther from the mean is undone.
#
# Needs flow/clock_port_skew.tcl (port_skew::registers, port_skew::arrival,
# port_skew::clock_pin, port_skew::distance).

namespace eval port_branch {}

set ::port_branch_buffer BUFx4_ASAP7_75t_L
set ::port_branch_large_buffer BUFx8_ASAP7_75t_L
# Groups of more registers than this get the larger buffer
set ::port_branch_large_count 8
set ::port_branch_passes 2
# A late group's buffer stands this far from the driver of the net it is fed
# from, toward the group
set ::port_branch_feed_offset_um 10.0

proc port_branch::is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# The net feeding the driver of a net, if that driver is a clock buffer:
# one level up. Empty at a clock gate or the port.
proc port_branch::net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![port_branch::is_clock_buffer $inst]} {
    return ""
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# Signed distance from the means: the arrival farthest from its corner's
# mean, with its sign
proc port_branch::signed_distance {arrivals means} {
  set signed 0.0
  dict for {corner ps} $arrivals {
    set offset [expr {$ps - [dict get $means $corner]}]
    if {abs($offset) > abs($signed)} {
      set signed $offset
    }
  }
  return $signed
}

proc port_branch::clock_means {} {
  set means [dict create]
  foreach clock {clk_core clk_axi} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    dict set means $clock [dict map {corner seconds} $corner_means {expr {$seconds * 1e12}}]
  }
  return $means
}

# {database instance name} -> signed distance, for the port registers with
# an arrival
proc port_branch::distances {registers means} {
  set found [dict create]
  foreach cell $registers {
    set measured [port_skew::arrival [port_skew::clock_pin $cell]]
    if {$measured eq {}} {
      continue
    }
    lassign $measured clock arrivals
    if {![dict exists $means $clock]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    dict set found [$inst getName] [port_branch::signed_distance $arrivals [dict get $means $clock]]
  }
  return $found
}

# A group's worst distance
proc port_branch::group_worst {names distances} {
  set worst 0.0
  foreach name $names {
    if {[dict exists $distances $name]} {
      set worst [expr {max($worst, abs([dict get $distances $name]))}]
    }
  }
  return $worst
}

# Moves the registers named to a new buffer fed from source. An early
# group's buffer stands at the group's centre, on its own leaf net. A late
# group's buffer stands near the driver of the upper net that feeds it, on
# the line to the group's centre, so that the long wire to the group lies on
# the new buffer's own net: on the upper net it would delay every other
# branch of that net (on the tree of this step's first trial, hanging the
# east-edge groups' buffers at the groups put 11 ps on the west edge's
# fragment registers).
# Returns {buffer net {register iterm old net}...}.
proc port_branch::hang {block names source index near_source} {
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    lappend iterms $iterm
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set master $::port_branch_buffer
  if {$count > $::port_branch_large_count} {
    set master $::port_branch_large_buffer
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_port_branch_buffer_$index]
  set net [odb::dbNet_create $block clock_port_branch_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set moves {}
  foreach iterm $iterms {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend moves [list $iterm $old]
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set feeder [$source getFirstOutput]
  if {$near_source && $feeder ne "NULL"} {
    lassign [[$feeder getInst] getLocation] fx fy
    set length [expr {hypot($x - $fx, $y - $fy)}]
    set step [expr {$::port_branch_feed_offset_um * [$block getDbUnitsPerMicron]}]
    if {$length > $step} {
      set x [expr {round($fx + ($x - $fx) * $step / $length)}]
      set y [expr {round($fy + ($y - $fy) * $step / $length)}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $moves]
}

proc port_branch::undo {move} {
  lassign $move buffer net moves
  foreach entry $moves {
    lassign $entry iterm old
    $iterm disconnect
    $iterm connect $old
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Returns the number of port registers still over the limit.
proc port_branch_repair {block limit_ps} {
  set registers [port_skew::registers]
  estimate_parasitics -placement
  set means [port_branch::clock_means]
  set distances [port_branch::distances $registers $means]

  # Groups: far registers on one leaf net, on one side of the mean
  set groups [dict create]
  dict for {name signed} $distances {
    if {abs($signed) <= $limit_ps} {
      continue
    }
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set side [expr {$signed > 0 ? "late" : "early"}]
    dict lappend groups [list [$net getName] $side] $name
  }
  puts "port_branch: [dict size $distances] port registers, [dict size $groups] groups over $limit_ps ps"

  # Each group's feed: the net its buffer is fed from, and its level
  set state [dict create]
  dict for {key names} $groups {
    lassign $key net_name side
    dict set state $key [dict create names $names before [port_branch::group_worst $names $distances] \
      move {} feed [$block findNet $net_name]]
  }

  set index 0
  for {set pass 1} {$pass <= $::port_branch_passes} {incr pass} {
    set tried {}
    dict for {key group} $state {
      lassign $key net_name side
      set names [dict get $group names]
      set feed [dict get $group feed]
      if {$feed eq "" || [dict get $group before] <= $limit_ps} {
        continue
      }
      if {$side eq "late"} {
        # The first pass feeds the group from the net above its leaf
        # buffer's driver, a later pass from the net above the last feed
        set source $feed
        if {$pass == 1} {
          set source [port_branch::net_above $source]
        }
        if {$source ne ""} {
          set source [port_branch::net_above $source]
        }
      } else {
        if {$pass > 1} {
          continue
        }
        set source $feed
      }
      if {$source eq ""} {
        continue
      }
      set previous [dict get $group move]
      if {$previous ne {}} {
        port_branch::undo $previous
      }
      set move [port_branch::hang $block $names $source $index [expr {$side eq "late"}]]
      incr index
      dict set state $key move $move
      dict set state $key feed [expr {$side eq "late" ? $source : ""}]
      lappend tried $key
    }
    if {[llength $tried] == 0} {
      break
    }
    estimate_parasitics -placement
    set means [port_branch::clock_means]
    set distances [port_branch::distances $registers $means]
    set kept 0
    foreach key $tried {
      set group [dict get $state $key]
      set names [dict get $group names]
      set after [port_branch::group_worst $names $distances]
      set best [dict get $group before]
      if {$after < $best} {
        dict set state $key before $after
        dict set state $key best_source [[[lindex [dict get $group move] 0] findITerm A] getNet]
        incr kept
        puts [format "port_branch: pass %d %s (%s, %d registers) on %s: %.1f ps -> %.1f ps" $pass \
          [lindex $key 0] [lindex $key 1] [llength $names] [[lindex [dict get $group move] 0] getName] $best $after]
      } else {
        # Worse than the last kept state: back to it, and no further level
        port_branch::undo [dict get $group move]
        dict set state $key move {}
        if {[dict exists $group best_source]} {
          dict set state $key move [port_branch::hang $block $names [dict get $group best_source] $index 1]
          incr index
        }
        dict set state $key feed ""
        puts [format "port_branch: pass %d %s (%s) undone: %.1f ps against %.1f ps" $pass \
          [lindex $key 0] [lindex $key 1] $after $best]
      }
    }
    puts "port_branch: pass $pass kept $kept of [llength $tried] groups"
  }

  # Leaf buffers left with no load go, and a buffer above left with none
  # after that
  set removed 0
  dict for {key group} $state {
    set net [$block findNet [lindex $key 0]]
    while {$net ne "NULL" && $net ne "" && [llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![port_branch::is_clock_buffer $driver]} {
        break
      }
      set above [port_branch::net_above $net]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
  }
  puts "port_branch: $removed clock buffers left without a load removed"

  estimate_parasitics -placement
  set means [port_branch::clock_means]
  set distances [port_branch::distances $registers $means]
  set over 0
  set worst 0.0
  dict for {name signed} $distances {
    set worst [expr {max($worst, abs($signed))}]
    if {abs($signed) > $limit_ps} {
      incr over
    }
  }
  puts [format "port_branch: %d port registers over %.0f ps, the farthest %.1f ps from its clock's mean" \
    $over $limit_ps $worst]
  return $over
}
