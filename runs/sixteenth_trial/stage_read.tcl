# Reading of a saved clock tree database on placement and trial global
# route parasitics; saves nothing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] read_common.tcl]
estimate_parasitics -placement
port_report "placement"
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -allow_congestion
estimate_parasitics -global_routing
port_report "trial global route"
report_checks -path_delay max -group_path_count 8 -format end -digits 1
report_checks -path_delay min -group_path_count 8 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
puts "stage_read: done"
