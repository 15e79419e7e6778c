# Clock-pin slew, port register distances from their clock's mean, and
# worst setup and hold of the parasitics loaded; sourced by stage_read.tcl
# and grt_read.tcl, which read a saved database and save nothing
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[info commands ::clock_arrival::measure] eq ""} { source /opt/signoff/sdc.tcl }
source $::env(FLOW_DIR)/clock_port_skew.tcl

proc port_report {tag} {
  sta::worst_slack_cmd max
  set means [dict create]
  foreach clock {clk_core clk_axi} {
    lassign [::clock_arrival::measure $clock] name pins corner_means
    dict set means $clock [dict map {corner seconds} $corner_means {expr {$seconds * 1e12}}]
  }
  set worst 0.0; set worst_name ""; set over30 0; set over45 0; set n 0
  foreach cell [port_skew::registers] {
    set a [port_skew::arrival [port_skew::clock_pin $cell]]
    if {$a eq {}} continue
    lassign $a clock arrivals
    if {![dict exists $means $clock]} continue
    set d [port_skew::distance $arrivals [dict get $means $clock]]
    incr n
    if {$d > 30.0} { incr over30 }
    if {$d > 45.5} { incr over45 }
    if {$d > $worst} { set worst $d; set worst_name [get_full_name $cell] }
  }
  puts [format "%s: port registers %d, over 30 ps %d, over 45.5 ps %d, farthest %.1f ps (%s)" $tag $n $over30 $over45 $worst $worst_name]
  set over 0; set w 0.0; set wn ""
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
    set s [expr {[get_property $pin slew_max] * 1.0}]
    if {$s > 55.0} { incr over }
    if {$s > $w} { set w $s; set wn [get_full_name $pin] }
  }
  puts [format "%s: register clock pins over 55 ps %d, worst %.1f ps (%s)" $tag $over $w $wn]
  puts "$tag: setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
}

