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
hold_divergence::repair $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) fast 12
puts "After the hold repair at the divergence points"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
