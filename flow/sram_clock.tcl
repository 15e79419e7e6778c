# SRAM clock pins on the register tree, each at a stated offset from the
# registers that launch its inputs.
#
# The macros' write inputs are captured at wclk and their read outputs
# launched at rclk; the registers that launch the write inputs (word select,
# ring and history data, addresses, enables) lie all over the die. On run
# eighth_full_pass each macro's clock buffer hung from the input net of the
# leaf buffer nearest to it, and the pins arrived 62 to 190 ps after the
# registers' mean at SS: the north row's pointer macros, whose pins sit 34 um
# up a channel without rows, by 171 to 190 ps, through 71 um of wire and
# 34 vias with up to 264 ps of slew. That late clock made the inputs' hold
# need some 90 ps of data delay at FF, and the hold cells that the flow's
# repair put at the pins, after the join of word select and data, cost the
# select paths their setup (-62.8 ps).
#
# Target (the plan, section Clock structure): the rising edge at wclk and
# rclk of each macro arrives between $::sram_offset_min_ps and
# $::sram_offset_max_ps from the mean arrival at the registers that launch
# the macro's inputs, at SS and at FF. The macro's hold of 50 ps then needs
# at most 50 ps of clock-to-output and path at FF, which the registers'
# clock-to-output covers on most inputs; its setup of 50 ps gives up no
# more than the window's early end.
#
# Each macro gets a driver in the core's rows, 5.4 um inside the macro
# row's inner edge at its clock pins' x, sized for the two 25 fF pins and
# the wire up the channel, on a net with double spacing. Its input is
# joined to a net of the register tree: first the input net of the nearest
# leaf buffer; the offset is then measured on placement parasitics, and the
# feed is moved one tree level earlier or later (a level is one clock
# buffer and its wire), to the level whose expected offset lies nearest the
# window's centre. The choice is measured
# again and printed; a macro left outside the window is reported, not
# hidden.

set ::sram_offset_min_ps -30.0
set ::sram_offset_max_ps 20.0
set ::sram_clock_cell BUFx12f_ASAP7_75t_L
# The tap's input cap is what the tree's upper nets see: a BUFx12f tap
# (2.26 fF) on the root net and its first level, eight of them, made the
# registers' skew 152 ps against 110 ps (placement parasitics, commit
# b3f1fe6's tree); BUFx4 has 0.53 fF
set ::sram_tap_cell BUFx4_ASAP7_75t_L

namespace eval sram_clock {
  # Register clock pins in the fan-in of a macro's non-clock inputs
  proc launch_pins {inst_name} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend inputs $pin
      }
    }
    # Startpoints are register clock pins, ports and macro clock pins; the
    # ports and the macros' own read clocks are left out
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[string first / $name] < 0} {
        continue
      }
      set cell [get_cells -of_objects $start]
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]
          || [get_property $cell ref_name] eq "fakeregfile_128x64"} {
        continue
      }
      lappend launch $start
    }
    return $launch
  }

  # Rising arrival at a pin, {corner ps}, midway between early and late
  proc pin_arrival {pin clock} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock]} {
      error "sram_clock: no rising $clock arrival at [get_full_name $pin]"
    }
    return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
  }

  # Mean rising arrival over register clock pins, {corner ps}
  proc mean_arrival {pins clock} {
    set sums {}
    set count 0
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $found $clock]} {
        continue
      }
      dict for {corner seconds} [dict get $found $clock] {
        if {![dict exists $sums $corner]} {
          dict set sums $corner 0.0
        }
        dict set sums $corner [expr {[dict get $sums $corner] + $seconds * 1e12}]
      }
      incr count
    }
    if {$count == 0} {
      error "sram_clock: no register clock pin with a $clock arrival among [llength $pins]"
    }
    return [dict map {corner sum} $sums {expr {$sum / $count}}]
  }

  # Offset {corner ps} of a macro's later clock pin from its launch mean
  proc offsets {inst_name launch_mean clock} {
    set worst {}
    foreach pin_name {wclk rclk} {
      set arrival [pin_arrival [get_pins $inst_name/$pin_name] $clock]
      dict for {corner ps} $arrival {
        set offset [expr {$ps - [dict get $launch_mean $corner]}]
        if {![dict exists $worst $corner] || $offset > [dict get $worst $corner]} {
          dict set worst $corner $offset
        }
      }
    }
    return $worst
  }

  # Arrival {corner ps} at a clock buffer's output pin
  proc driver_arrival {net clock} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    return [pin_arrival $pin $clock]
  }

  # Distance of the offsets {corner ps} from the window's centre: the larger
  # at the two corners
  proc window_error {offsets centre} {
    return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] {expr {abs($offset - $centre)}}]]
  }

  # A tap goes next to the buffer that drives its feed net
  proc place_tap {tap net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "sram_clock: net [$net getName] has no driver for a tap"
    }
    lassign [[$driver getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
  }

  proc feed_from {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
  }

  # The net one tree level later along the way to the macro's nearest leaf:
  # the output net of the feed's load buffer that lies on that way
  proc child_net {block net leaf_name} {
    set leaf [$block findInst $leaf_name]
    set path {}
    set here [[$leaf findITerm Y] getNet]
    while {$here ne "NULL" && [$here getName] ne [$net getName]} {
      set path [linsert $path 0 $here]
      set here [parent_net $here]
    }
    if {$here eq "NULL" || [llength $path] == 0} {
      return NULL
    }
    return [lindex $path 0]
  }

  # The net one tree level earlier: the input net of the net's driver, if
  # that driver is a buffer
  proc parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    # Up through buffers only: a clock gate ends the way, and an inverter
    # would turn the edge
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    return [$input getNet]
  }

  # The net one level earlier, no more than three levels above the input
  # net of the macro's nearest leaf buffer. A feed from the root's first
  # levels hung up to 100 um of wire on them: in a trial (commit 2907808,
  # placement parasitics) seven north macros fed from the root buffer's net
  # came to -20 ps at SS but +15 ps at FF, a spread of wire delay, and the
  # registers' skew read 150 ps at SS, against 108 ps on the routed run
  # eighth_full_pass
  proc earlier_net {block net leaf_name} {
    set parent [parent_net $net]
    if {$parent eq "NULL"} {
      return NULL
    }
    set here [[[$block findInst $leaf_name] findITerm A] getNet]
    for {set level 0} {$level < 3} {incr level} {
      set here [parent_net $here]
      if {$here eq "NULL"} {
        return NULL
      }
      if {[$here getName] eq [$parent getName]} {
        return $parent
      }
    }
    return NULL
  }
}

# Joins each macro's clock pins to a driver of its own fed from the register
# tree. leaf_buffers: the tree's leaf buffers; pins: {inst {pin ...}}.
proc sram_clock_attach {block leaf_buffers macro_pins clock} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_clock_cell]
  set drivers {}
  set index 0
  dict for {inst_name pin_names} $macro_pins {
    set inst [$block findInst $inst_name]
    set pin_x 0
    set pin_y 0
    foreach pin_name $pin_names {
      set box [[$inst findITerm $pin_name] getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $pin_names]}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $pin_names]}]
    }
    set nearest ""
    set nearest_distance 0
    foreach leaf $leaf_buffers {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set feed_net [[$nearest findITerm A] getNet]
    # Net and buffer take different names: a SPEF reader that finds an
    # instance of the net's name reads the net's internal nodes as its pins
    set buffer [odb::dbInst_create $block $master clock_sram_buffer_$index]
    set clock_net [odb::dbNet_create $block clock_sram_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $clock_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $clock_net
    }
    # The driver stands in the core's rows, one M5 strap pitch (5.4 um)
    # inside the macro row, below a north macro or above a south one, at
    # its pins' x. Placed at the pins themselves, the drivers of macros
    # whose pins face a channel without rows went to the ends of the macro
    # row, up to three together at the die's north edge, and sign-off's
    # static IR drop there read 2.46% on VDD (limit 2%); the drivers at the
    # channels' mouths, in the first row beside the macros, read up to
    # 2.05% on VSS. Cells 2 to 4 um from the macro row's edge read at most
    # 1.19%, and from 4 um on at most 0.38% (run ninth_full_pass,
    # detailed-route iteration 3, the macro rows and the core's middle left
    # out)
    set box [$inst getBBox]
    set die [$block getDieArea]
    set inset [expr {round(5.4 * $dbu)}]
    if {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]} {
      set place_y [expr {[$box yMin] - $inset}]
    } else {
      set place_y [expr {[$box yMax] + $inset}]
    }
    $buffer setLocation $pin_x $place_y
    $buffer setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$clock_net getName]
    dict set drivers $inst_name [list $buffer $clock_net [list $feed_net] [$nearest getName]]
    incr index
  }
  return $drivers
}

# Moves each macro's feed by tree levels towards the window. drivers: as
# sram_clock_attach returns. Each round measures every unsettled macro's
# offset at both corners on placement parasitics. A macro inside the window
# settles; one outside moves its feed one level earlier (late) or one level
# later (early), unless that feed was tried already or there is none, and
# then settles on the feed tried that lay nearest the window's centre. Prints
# the result per macro and returns the number of macros outside the window
# at any corner.
proc sram_clock_balance {block drivers clock} {
  set centre [expr {($::sram_offset_min_ps + $::sram_offset_max_ps) / 2.0}]
  # Arrivals are read from the timer's paths, which a slack query brings up
  # to date
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set launch_means {}
  dict for {inst_name entry} $drivers {
    set launch [sram_clock::launch_pins $inst_name]
    if {[llength $launch] == 0} {
      error "sram_clock: no register launches an input of $inst_name"
    }
    dict set launch_means $inst_name [list [llength $launch] [sram_clock::mean_arrival $launch $clock]]
  }

  # Per macro: the feeds tried, as {net error}, and whether it has settled
  set tried [dict create]
  set settled [dict create]
  for {set round 1} {$round <= 5 && [dict size $settled] < [dict size $drivers]} {incr round} {
    if {$round > 1} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    set moved 0
    dict for {inst_name entry} $drivers {
      if {[dict exists $settled $inst_name]} {
        continue
      }
      lassign $entry buffer clock_net feeds leaf_name
      lassign [dict get $launch_means $inst_name] count mean
      set offsets [sram_clock::offsets $inst_name $mean $clock]
      set feed [lindex $feeds end]
      dict lappend tried $inst_name [list $feed [sram_clock::window_error $offsets $centre]]
      puts [format "sram_clock: round %d %s on %s: %s" $round $inst_name [$feed getName] \
        [join [lmap {corner offset} $offsets {format "%+.1f ps %s" $offset $corner}] ", "]]
      set late [tcl::mathfunc::max {*}[dict values $offsets]]
      set early [tcl::mathfunc::min {*}[dict values $offsets]]
      if {$late <= $::sram_offset_max_ps && $early >= $::sram_offset_min_ps} {
        dict set settled $inst_name 1
        continue
      }
      set next NULL
      if {$late > $::sram_offset_max_ps && $early >= $::sram_offset_min_ps} {
        set next [sram_clock::earlier_net $block $feed $leaf_name]
      } elseif {$early < $::sram_offset_min_ps && $late <= $::sram_offset_max_ps} {
        set next [sram_clock::child_net $block $feed $leaf_name]
      }
      set names [lmap entry [dict get $tried $inst_name] {[lindex $entry 0] getName}]
      if {$next eq "NULL" || [$next getName] in $names || $round == 5} {
        # Settle on the nearest feed tried
        set best [lindex [lsort -real -index 1 [dict get $tried $inst_name]] 0 0]
        if {[$best getName] ne [$feed getName]} {
          sram_clock::feed_from $buffer $best
          lappend feeds $best
          dict set drivers $inst_name [list $buffer $clock_net $feeds $leaf_name]
          incr moved
        }
        dict set settled $inst_name 1
        continue
      }
      sram_clock::feed_from $buffer $next
      lappend feeds $next
      dict set drivers $inst_name [list $buffer $clock_net $feeds $leaf_name]
      incr moved
    }
    puts "sram_clock: round $round moved the feed of $moved macros, [dict size $settled] settled"
  }

  set drivers [sram_clock_tap $block $drivers $launch_means $clock]

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set outside 0
  dict for {inst_name entry} $drivers {
    lassign $entry buffer clock_net feeds leaf_name
    lassign [dict get $launch_means $inst_name] count mean
    set offsets [sram_clock::offsets $inst_name $mean $clock]
    set inside 1
    dict for {corner offset} $offsets {
      if {$offset < $::sram_offset_min_ps || $offset > $::sram_offset_max_ps} {
        set inside 0
      }
    }
    if {!$inside} {
      incr outside
    }
    puts [format "sram_clock: %-28s fed from %-40s %4d launch registers, offset %s%s" \
      $inst_name [[lindex $feeds end] getName] $count \
      [join [lmap {corner offset} $offsets {format "%+.1f ps %s" $offset $corner}] ", "] \
      [expr {$inside ? "" : " OUTSIDE the window"}]]
  }
  return $outside
}

# Macros still late after the level search: their driver is fed through a
# tap buffer of its own, placed at the driver of a net further up the tree.
# A feed from those levels without a tap hung up to 100 um of wire on the
# register tree (see sram_clock::earlier_net); the tap's input adds one pin
# to that net and nothing else. The tap starts one level above the macro's
# feed and moves up one level a round until the offset enters the window or
# passes its early end; the macro then keeps the feed tried nearest the
# window's centre, with or without the tap. Returns the drivers with the
# feeds chosen.
proc sram_clock_tap {block drivers launch_means clock} {
  set centre [expr {($::sram_offset_min_ps + $::sram_offset_max_ps) / 2.0}]
  set master [[ord::get_db] findMaster $::sram_tap_cell]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Per late macro: {tap tap_net untapped_feed tried settled}
  set taps [dict create]
  set index 0
  dict for {inst_name entry} $drivers {
    lassign $entry buffer clock_net feeds leaf_name
    lassign [dict get $launch_means $inst_name] count mean
    set offsets [sram_clock::offsets $inst_name $mean $clock]
    if {[tcl::mathfunc::max {*}[dict values $offsets]] <= $::sram_offset_max_ps} {
      continue
    }
    set feed [lindex $feeds end]
    set first [sram_clock::parent_net $feed]
    if {$first eq "NULL"} {
      continue
    }
    set tap [odb::dbInst_create $block $master clock_sram_tap_$index]
    set tap_net [odb::dbNet_create $block clock_sram_tap_net_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    sram_clock::feed_from $buffer $tap_net
    sram_clock::place_tap $tap $first
    [$tap findITerm A] connect $first
    $tap setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net [$tap_net getName]
    set untapped [list $feed [sram_clock::window_error $offsets $centre]]
    dict set taps $inst_name [list $tap $tap_net $untapped [list] 0]
    incr index
  }
  puts "sram_clock: [dict size $taps] macros late after the level search get a tap"

  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set open 0
    dict for {inst_name state} $taps {
      lassign $state tap tap_net untapped tried settled
      if {$settled} {
        continue
      }
      lassign [dict get $launch_means $inst_name] count mean
      set offsets [sram_clock::offsets $inst_name $mean $clock]
      set feed [[$tap findITerm A] getNet]
      lappend tried [list $feed [sram_clock::window_error $offsets $centre]]
      puts [format "sram_clock: tap round %d %s on %s: %s" $round $inst_name [$feed getName] \
        [join [lmap {corner offset} $offsets {format "%+.1f ps %s" $offset $corner}] ", "]]
      set late [tcl::mathfunc::max {*}[dict values $offsets]]
      set early [tcl::mathfunc::min {*}[dict values $offsets]]
      set next NULL
      if {$late > $::sram_offset_max_ps && $early >= $::sram_offset_min_ps} {
        set next [sram_clock::parent_net $feed]
      }
      if {$next eq "NULL" || $round == 8} {
        set settled 1
      } else {
        [$tap findITerm A] disconnect
        sram_clock::place_tap $tap $next
        [$tap findITerm A] connect $next
        incr open
      }
      dict set taps $inst_name [list $tap $tap_net $untapped $tried $settled]
    }
    puts "sram_clock: tap round $round moved $open taps"
    if {$open == 0} {
      break
    }
  }

  # Each macro keeps the feed nearest the window's centre
  dict for {inst_name state} $taps {
    lassign $state tap tap_net untapped tried settled
    lassign [dict get $drivers $inst_name] buffer clock_net feeds leaf_name
    set best [lindex [lsort -real -index 1 $tried] 0]
    if {[llength $tried] == 0 || [lindex $untapped 1] <= [lindex $best 1]} {
      sram_clock::feed_from $buffer [lindex $untapped 0]
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
      puts "sram_clock: $inst_name keeps its feed without a tap"
      continue
    }
    set feed [lindex $best 0]
    [$tap findITerm A] disconnect
    sram_clock::place_tap $tap $feed
    [$tap findITerm A] connect $feed
    lappend feeds $tap_net
    dict set drivers $inst_name [list $buffer $clock_net $feeds $leaf_name]
    puts "sram_clock: $inst_name tapped from [$feed getName]"
  }
  return $drivers
}
