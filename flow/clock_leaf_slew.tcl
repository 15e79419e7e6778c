# Leaf clock buffers sized for the clock-pin slew limit.
#
# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner. On run eighth_full_pass one pin (u_pipeline.history_pointers_q[88])
# read 62.4 ps at TT after routing, and 18 read over 65 ps at SS on
# sign-off's extraction. After the tree, a leaf buffer whose register clock
# pins see more than $::leaf_slew_limit_ps at the slow corner on placement
# parasitics gets the next larger clock buffer, up to BUFx16f, until none
# does, no larger one is left or three rounds have run.
#
# A leaf net whose registers still see more than the limit behind a driver
# of the largest size carries a long wire to them: the port register
# groups of flow/clock_port_branch.tcl have their buffer 10 um from the
# upper net's driver, up to 40 um from their registers. On the tree of run
# sixteenth_full_pass the u_l2_req registers on six such nets read 77 to
# 85 ps at SS on placement parasitics (sign-off read 167.5 ps at TT on 46 of
# them on the routed snapshot of thirteenth_full_pass). Such a net gets a
# repeater at the centre of its registers, which then drives only them; the
# long wire before it then charges one buffer input instead of the
# registers, which gives back about the repeater's own delay.

set ::leaf_slew_limit_ps 55.0
set ::leaf_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::leaf_repeater_cell BUFx12f_ASAP7_75t_L

proc leaf_slew_repair {block} {
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew <= $::leaf_slew_limit_ps} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      dict set drivers [$inst getName] $inst
    }
    set resized 0
    dict for {name inst} $drivers {
      set index [lsearch -exact $::leaf_buffer_sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $::leaf_buffer_sizes] - 1} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $::leaf_buffer_sizes [expr {$index + 1}]]]
      incr resized
    }
    puts "leaf_slew: round $round, [dict size $drivers] leaf drivers over $::leaf_slew_limit_ps ps, $resized resized"
    if {$resized == 0} {
      break
    }
  }
  leaf_slew_repeaters $block
  # The last changes are estimated again, so that the commands after this
  # step find the parasitics in step with the netlist
  estimate_parasitics -placement
}

# Leaf nets still over the limit: a repeater at the centre of the net's
# loads, driving every one of them. Nets that clock a macro are left to
# flow/sram_clock.tcl, which places and balances their drivers.
proc leaf_slew_repeaters {block} {
  estimate_parasitics -placement
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] * 1.0 <= $::leaf_slew_limit_ps} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      continue
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
  }
  set added 0
  dict for {name net} $nets {
    set sum_x 0
    set sum_y 0
    set count 0
    set macro 0
    set load ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set macro 1
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load $iterm
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0 || $macro} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$sum_x / double($count) / $dbu}]
    set y [expr {$sum_y / double($count) / $dbu}]
    set index [incr ::leaf_repeater_index]
    insert_buffer -buffer_cell $::leaf_repeater_cell -net $name -location [list $x $y] \
      -buffer_name clock_leaf_repeater_$index -net_name clock_leaf_repeater_net_$index
    # insert_buffer may add a suffix to the names given: the repeater is
    # found as the new driver of a load
    set repeater_net [$load getNet]
    set repeater [[$repeater_net getFirstOutput] getInst]
    $repeater setPlacementStatus PLACED
    $repeater_net setSigType CLOCK
    puts [format "leaf_slew: repeater %s at (%.2f, %.2f) um for %d loads of %s" \
      [$repeater getName] $x $y $count $name]
    incr added
  }
  puts "leaf_slew: [dict size $nets] leaf nets over $::leaf_slew_limit_ps ps after sizing, $added repeaters"
}
set ::leaf_repeater_index 0
