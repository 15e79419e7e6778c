# Leaf clock buffers sized for the clock-pin slew limit.
#
# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner. On run eighth_full_pass one pin (u_pipeline.history_pointers_q[88])
# read 62.4 ps at TT after routing, and 18 read over 65 ps at SS on
# sign-off's extraction. After the tree, a leaf buffer whose register clock
# pins see more than $::leaf_slew_limit_ps at the slow corner on placement
# parasitics gets the next larger clock buffer, up to BUFx16f, until none
# does, no larger one is left or three rounds have run.

set ::leaf_slew_limit_ps 55.0
set ::leaf_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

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
  # The last round's swaps are estimated again, so that the commands after
  # this step find the parasitics in step with the netlist
  estimate_parasitics -placement
}
