# Registers on the tree's upper nets.
#
# The tree builder leaves a few registers on nets of its upper levels, beside
# the clock buffers that those nets feed: on the tree of run ninth_full_pass
# (and the same on the next run's tree) u_pipeline.u_fwd.second_depths_q[14]
# hung from a fourth-level BUFx16f net of 37.6 fF with four buffers, and
# u_pipeline.u_blend.g_copy[3].read_index_q[1] from another with nine. The
# first's clock pin read 103.4 ps of slew at TT in sign-off (limit 60 ps;
# routed database of ninth_full_pass, detailed-route iteration 3), since the
# upper net's wire runs tens of micrometres to it.
#
# Each such register moves to the leaf net of the same tree (below the same
# clock gate, or the port) whose driver lies nearest to it: a net driven by
# a clock buffer or inverter that clocks registers and feeds no clock
# buffer. The register is then clocked at the leaf level, as its neighbours
# are. Where that driver is more than 20 um away (49.1 um for the first
# register above, which sits among gated registers), the register gets a
# leaf buffer of its own beside it, fed from the upper net.

namespace eval upper_sinks {}

# A register farther than this from every leaf driver of its tree gets a
# leaf buffer of its own, of this master
set ::upper_sinks_reach_um 20.0
set ::upper_sinks_buffer BUFx4_ASAP7_75t_L

# Clock buffers and inverters among a net's loads, the tree builder's dummy
# loads (clkload*, which drive nothing) left out
proc upper_sinks::buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {([string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master])
        && ![string match clkload* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc upper_sinks::register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      lappend found $iterm
    }
  }
  return $found
}

# Leaf nets in the subtree below a net, up to depth levels down
proc upper_sinks::leaves_below {net depth} {
  set leaves {}
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $level] > 0} {incr step} {
    set next {}
    foreach here $level {
      foreach buffer [buffer_loads $here] {
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        if {[llength [buffer_loads $output]] == 0 && [llength [register_loads $output]] > 0} {
          lappend leaves $output
        } else {
          lappend next $output
        }
      }
    }
    set level $next
  }
  return $leaves
}

# The top of the chain of clock buffers and inverters above a net: the net
# at a clock gate's output or at the clock port
proc upper_sinks::root_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# Moves every register on a net that also feeds clock buffers to the
# nearest leaf net of the same tree (below the same clock gate or port).
# Returns the number moved.
proc move_upper_tree_registers {block} {
  set moved 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set buffers [upper_sinks::buffer_loads $net]
    if {[llength $buffers] < 2} {
      continue
    }
    set registers [upper_sinks::register_loads $net]
    if {[llength $registers] == 0} {
      continue
    }
    set leaves [upper_sinks::leaves_below [upper_sinks::root_of $net] 64]
    if {[llength $leaves] == 0} {
      puts "clock_upper_sinks: WARNING no leaf net below [$net getName] for its [llength $registers] registers"
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      if {$best_distance > $::upper_sinks_reach_um * $dbu} {
        # No leaf near: a leaf buffer of its own beside the register
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::upper_sinks_buffer] \
                      clock_upper_sink_buffer_$moved]
        set leaf [odb::dbNet_create $block clock_upper_sink_$moved]
        $leaf setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $iterm connect $leaf
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set target "a buffer of its own, [$buffer getName] (the nearest leaf driver\
          [format %.1f [expr {double($best_distance) / $dbu}]] um away)"
      } else {
        $iterm disconnect
        $iterm connect $best
        set target "[$best getName], its driver [format %.1f [expr {double($best_distance) / $dbu}]] um away"
      }
      incr moved
      puts "clock_upper_sinks: [[$iterm getInst] getName] from [$net getName] to $target"
    }
  }
  return $moved
}
