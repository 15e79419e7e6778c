# The global route step's last part (flow/global_route_post.tcl) on the saved
# 5_1_grt.odb, which it overwrites (make resume-grt-post)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(PRE_GLOBAL_ROUTE_TCL)
estimate_parasitics -global_routing
source $::env(POST_GLOBAL_ROUTE_TCL)
if {![grt::have_routes]} {
  error "global_route_post: no global routes after the repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "global_route_post: database written"
