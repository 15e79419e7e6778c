# After global route and its repair: hold repair on the paths that the
# flow's repair left short, with each delay cell where the short path
# leaves the long one (flow/hold_divergence.tcl). Run sixth_full_pass's
# global route ended with 116 SRAM data inputs short at FF (-69.4 ps) and
# the repair stopped at the setup margin (RSZ-0064): each such input is
# reached both by its data word and by the word select, and the repair's
# cells at the pin lengthened both. Sourced by the flow at the end of its
# global route step, and by flow/global_route_post_run.tcl on a saved
# database; the global routes of the new nets are written to the database
# and to the guide file.
source $::env(FLOW_DIR)/hold_divergence.tcl
# The SRAM input nets, kept from the flow's repairs since the clock tree
# (flow/cts_post.tcl), are open to these repairs
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
}
puts "global_route_post: $released SRAM input nets released for the hold repair"

# Design rules on the released nets, before their hold repair. The global
# route step's own repair_design passed them by, and on run ninth_full_pass
# its database had 223 pins over 256 ps of slew at SS (the limit less the
# flow's margin), among them the write masks of the north macros, 20 pins a
# BUFx24 at the end of 34 um of channel (334 ps), and one write-data net of
# 119.6 um (394 ps)
estimate_parasitics -global_routing
puts "global_route_post: [sta::max_slew_violation_count] pins over the slew limit before repair_design"
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global_route_post: [sta::max_slew_violation_count] pins over the slew limit after repair_design"

hold_divergence::repair $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) fast 12
# The SRAM inputs again, to 20 ps: on run seventh_full_pass the routed wires
# took 15.8 ps of the 12 ps margin from one SRAM write-mask input (-3.8 ps
# at FF in sign-off)
set sram_inputs {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] \
               -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    lappend sram_inputs $pin
  }
}
if {[llength $sram_inputs] == 0} {
  error "global_route_post: no SRAM input pins found"
}
puts "global_route_post: [llength $sram_inputs] SRAM input pins repaired to 20 ps"
hold_divergence::repair 20 $::env(SETUP_SLACK_MARGIN) fast 12 $sram_inputs
puts "After the hold repair at the divergence points"
puts "global_route_post: [sta::max_slew_violation_count] pins over the slew limit"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
