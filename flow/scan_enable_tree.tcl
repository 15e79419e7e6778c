# The scan enable as a balanced buffer tree, after detailed placement.
#
# scan_en drives the SE pin of every scan flop, about 19,000 pins over the
# whole core. The placement's design repair buffers that net for slew and
# fanout along its Steiner tree, and the flow times no setup on it, so
# nothing bounds its depth: on the routed snapshot of run
# thirteenth_full_pass the farthest scan enable sat behind a BUFx12 and 32
# placement buffers in series, 4.31 ns from the pin at SS, and the shift
# mode missed setup by 1.007 ns on 2,587 endpoints against its 1.5 ns
# budget.
#
# This step takes out every repeater below the scan_en port buffer and
# builds a tree of four levels from the loads' positions: the loads are
# split in halves by position (along the longer side of their bounding box,
# at the median) until each group has at most LEAF_LOADS pins, and each
# group gets a leaf buffer at its centre; the leaf buffers are split the
# same way into groups of at most MID_LOADS, and the mid buffers into
# groups of at most TOP_LOADS, each group with a buffer at its centre. The
# port buffer drives the top buffers. The legalizer then places the new
# buffers (flow/detail_place_post.tcl).
#
# Trial on the placed database of run thirteenth_full_pass, in a session of
# its own with the shift constraints and placement parasitics: the chain of
# 414 repeaters gave way to 548 buffers (512 leaf, 32 mid, 4 top) with a
# largest legalizer move of 8.8 um, and the latest arrival at a scan enable
# went from 3.64 ns to 0.60 ns after the 1.5 ns input delay (worst slack
# in shift through scan_en -217 ps to +2.81 ns at SS). The top level, one
# BUFx16f driving eight mid buffers across a quarter of the core, took
# 383 ps of it.
namespace eval scan_enable_tree {
  variable leaf_loads 40
  variable mid_loads 24
  variable top_loads 8
  variable leaf_master BUFx4f_ASAP7_75t_L
  variable mid_master BUFx12f_ASAP7_75t_L
  variable top_master BUFx16f_ASAP7_75t_L

  proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
  }

  # Position of an instance terminal: the centre of its instance
  proc position {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Groups of at most $limit items, each item {x y object}, split at the
  # median along the longer side of the group's bounding box
  proc split {items limit} {
    if {[llength $items] <= $limit} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
      [split [lrange $sorted $half end] $limit]]
  }

  # A buffer at the centre of a group, its output net driving the group's
  # terminals; returns {x y input_iterm}
  proc buffer_group {block master_name group name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "scan_enable_tree: no master $master_name"
    }
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
    set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    return [list $x $y [$inst findITerm A]]
  }
}

proc scan_enable_tree {block} {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_enable_tree: no net on scan_en"
  }
  set port_net [$port getNet]
  set port_iterms [$port_net getITerms]
  if {[llength $port_iterms] != 1 || ![scan_enable_tree::is_repeater [[lindex $port_iterms 0] getInst]]} {
    error "scan_enable_tree: scan_en does not drive exactly one port buffer"
  }
  set port_buffer [[lindex $port_iterms 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]

  # Every load below the port buffer, through the repeaters, which go
  set loads {}
  set repeaters {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_enable_tree::is_repeater $inst]} {
        lappend repeaters $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] < 1000} {
    error "scan_enable_tree: only [llength $loads] loads on scan_en"
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $repeaters {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && $out ne $root} {
      odb::dbNet_destroy $out
    }
  }

  set items [lmap iterm $loads {concat [scan_enable_tree::position $iterm] [list $iterm]}]
  set count 0
  foreach {level limit master} [list leaf $scan_enable_tree::leaf_loads $scan_enable_tree::leaf_master \
                                     mid $scan_enable_tree::mid_loads $scan_enable_tree::mid_master \
                                     top $scan_enable_tree::top_loads $scan_enable_tree::top_master] {
    set groups [scan_enable_tree::split $items $limit]
    set items {}
    set index 0
    foreach group $groups {
      lappend items [scan_enable_tree::buffer_group $block $master $group scan_en_${level}_$index]
      incr index
    }
    puts "scan_enable_tree: [llength $groups] $level buffers ($master)"
    incr count [llength $groups]
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  puts "scan_enable_tree: [llength $loads] loads, [llength $repeaters] repeaters removed, $count buffers in four levels from [$port_buffer getName]"
}
