# ----------------------------------------------------------------------------
# vt_swap_stage.tcl  Threshold-voltage swaps on the repaired routed database
# ----------------------------------------------------------------------------
# Reads the variant's 5_2_route.odb after the post-route repair, keeps it as
# 5_2_route_pre_vt.odb, swaps cells along the worst setup and hold paths to
# another threshold voltage of the same footprint (vt_swap.tcl), and the
# drivers of nets over their slew limit to SLVT, on parasitics
# extracted from the routed wires, and writes 5_2_route.odb back. No wire
# moves, so the database stays routed as it was. The swaps are listed in
# the reports as 5_2_vt_swaps.txt.
#
# VT_SWAP_SETUP_TARGET  setup slack that a path is repaired to (ps)
# VT_SWAP_HOLD_MARGIN   hold slack that a swap must leave (ps)
# VT_SWAP_PATHS         paths read per round and check
# VT_SWAP_CLOCK_TCL     a level's clock-tree swaps (vt_swap::clock_cells),
#                       made before the data paths' swaps

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_common.tcl
source $::env(FLOW_DIR)/scripts/vt_swap.tcl

proc vt_env {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

eco_load 5_2_route.odb
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_vt.odb
eco_extract 5_2_vt
eco_read_sdc
lassign [eco_report "before swaps"] setup_before hold_before

if {[env_var_exists_and_non_empty VT_SWAP_CLOCK_TCL]} {
  log_cmd source $::env(VT_SWAP_CLOCK_TCL)
  eco_report "after the clock-tree swaps"
}

set target [vt_env VT_SWAP_SETUP_TARGET 3]
set margin [vt_env VT_SWAP_HOLD_MARGIN 3]
set paths [vt_env VT_SWAP_PATHS 2000]
foreach round {1 2} {
  set setup_count [vt_swap::repair max $target $margin $paths]
  set hold_count [vt_swap::repair min $margin $target $paths]
  eco_log "round $round: $setup_count cells faster, $hold_count slower"
  if {$setup_count + $hold_count == 0} {
    break
  }
}
set slew_count [vt_swap::slew $margin]
eco_log "$slew_count drivers of nets over their slew limit to SLVT"
# Timing is updated in full before the last report: after run 38's swaps
# the incremental worst slack read -1,098 ps where every path report and a
# fresh session read -67.8 ps
sta::find_timing -full_update
lassign [eco_report "after swaps"] setup_after hold_after
report_check_types -max_slew -violators
vt_swap::write_list $::env(REPORTS_DIR)/5_2_vt_swaps.txt
eco_log "[llength $::vt_swap::swaps] swaps, listed in 5_2_vt_swaps.txt"

if {![design_is_routed]} {
  error "Design has unrouted nets after the swaps."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
