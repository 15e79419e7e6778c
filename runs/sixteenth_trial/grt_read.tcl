# Reading of a saved global route database on its own routes' parasitics;
# saves nothing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] read_common.tcl]
estimate_parasitics -global_routing
port_report "global route"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "grt_read: done"
