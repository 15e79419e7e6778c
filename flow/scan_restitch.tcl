# Scan chains ordered by leaf clock net, once the clock tree is built.
#
# The chains are stitched by location after the first global placement
# (flow/scan_stitch.tcl), before any clock tree exists. On run
# eighth_full_pass the project's hold cell report (tests/report_hold_cells.tcl)
# found 10,182 of the 14,162 hold cells on scan-in links, and 9,763 of the
# links that needed them joined flops on different leaf clock nets; of the
# 4,078 links between flops on one leaf net, 17 needed one.
#
# Each chain keeps its flops, so the chains keep their lengths and clock
# domains, and its last flop, which scan_stitch.tcl chose ungated and not a
# synchronizer's first stage. The other flops are put in groups by the net
# at their clock pin; the groups follow each other in the order in which
# the chain first reached them, and the flops of a group keep their order.
# Each SI pin is joined to the QN net of the flop before it, and the first
# to the net that reached the old first flop from scan_in, so that the
# port keeps its buffer; a buffer or inverter that drove only scan-in pins
# between flops and is left without a load is removed. The scan flush test follows the chains in the netlist, so their
# order and polarity are its own.

namespace eval scan_restitch {
  proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
  }

  # The scan flop whose SI the net reaches through buffers and inverters,
  # or the scan-out port's name; "" when there is neither
  proc next_stage {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[is_repeater $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend pending $out
          }
        }
      }
    }
    if {[llength $found] != 1} {
      return ""
    }
    return [lindex $found 0]
  }

  # The flops of chain i in order, from scan_in[i] to scan_out[i]
  proc chain {block index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_restitch: no net on scan_in\[$index\]"
    }
    set net [$port getNet]
    set flops {}
    while {1} {
      set stage [next_stage $net]
      if {$stage eq ""} {
        error "scan_restitch: chain $index breaks after [llength $flops] flops"
      }
      lassign $stage kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$index\]"} {
          error "scan_restitch: chain $index ends on $object"
        }
        return $flops
      }
      lappend flops $object
      if {[llength $flops] > 100000} {
        error "scan_restitch: chain $index does not end"
      }
      set net [[$object findITerm QN] getNet]
    }
  }

  # Removes repeaters whose output drives nothing, and those before them
  proc remove_unloaded {block candidates} {
    set removed 0
    while {[llength $candidates] > 0} {
      set inst [lindex $candidates 0]
      set candidates [lrange $candidates 1 end]
      if {[$block findInst [$inst getName]] eq "NULL"} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
        continue
      }
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr removed
      if {$in ne "NULL"} {
        set driver [$in getFirstOutput]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
          lappend candidates [$driver getInst]
        }
      }
    }
    return $removed
  }
}

proc scan_restitch {block chains} {
  set total_before 0
  set total_after 0
  set removed 0
  for {set index 0} {$index < $chains} {incr index} {
    set flops [scan_restitch::chain $block $index]
    set last [lindex $flops end]
    set groups [dict create]
    set links_before 0
    set previous ""
    foreach flop $flops {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $previous ne $leaf} {
        incr links_before
      }
      set previous $leaf
      if {$flop ne $last} {
        dict lappend groups $leaf $flop
      }
    }
    set order [concat {*}[dict values $groups] [list $last]]
    if {[llength $order] != [llength $flops]} {
      error "scan_restitch: chain $index has [llength $flops] flops, the new order [llength $order]"
    }

    # Repeaters on the old links between flops, for removal once unloaded.
    # The link from scan_in to the first flop keeps its repeaters (the port
    # buffer among them): the new first flop takes the old one's SI net.
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set repeaters {}
    foreach flop [lrange $flops 1 end] {
      set net [[$flop findITerm SI] getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [scan_restitch::is_repeater [$driver getInst]]} {
        lappend repeaters [$driver getInst]
      }
    }

    set net $head
    set links_after 0
    set previous ""
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $previous ne $leaf} {
        incr links_after
      }
      set previous $leaf
    }
    # The last flop is the same, so its QN still reaches scan_out
    incr removed [scan_restitch::remove_unloaded $block $repeaters]
    if {[scan_restitch::chain $block $index] ne $order} {
      error "scan_restitch: chain $index does not follow the new order"
    }
    puts [format "scan_restitch: chain %2d, %5d flops on %4d leaf nets, links between leaf nets %5d -> %5d" \
      $index [llength $flops] [dict size $groups] $links_before $links_after]
    incr total_before $links_before
    incr total_after $links_after
  }
  puts "scan_restitch: links between leaf nets $total_before -> $total_after; $removed repeaters removed"
}
