# ----------------------------------------------------------------------------
# eco_stage.tcl  The post-route repair as a stage of its own
# ----------------------------------------------------------------------------
# For a routed database that was written without the POST_DETAIL_ROUTE_TCL
# hook: reads 5_2_route.odb of the variant, keeps it as 5_2_route_pre_eco.odb,
# and writes the repaired database back as 5_2_route.odb, so that the stock
# stages from 5_3_fillcell on continue from it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
eco_load 5_2_route.odb
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(FLOW_DIR)/scripts/post_route_eco.tcl
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log
if {![design_is_routed]} {
  error "Design has unrouted nets after the post-route repair."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
