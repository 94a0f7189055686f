# ----------------------------------------------------------------------------
# grt_hold_stage.tcl  Hold repair on a saved global-route database
# ----------------------------------------------------------------------------
# For a 5_1_grt.odb written before post_global_route.tcl joined the level's
# flow: keeps it as 5_1_grt_pre_hold.odb and writes the repaired database
# back as 5_1_grt.odb, from which detailed routing continues.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_pre_hold.odb

set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set ::env(GRT_HOLD_MARGIN) $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/scripts/post_global_route.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
