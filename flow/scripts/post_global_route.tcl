# ----------------------------------------------------------------------------
# post_global_route.tcl  Hold repair after the global route
# ----------------------------------------------------------------------------

# The stock repair at global routing took 30 s an iteration for hold on
# the partition (over 1,000 endpoints), so hold is repaired here instead,
# with the new cells' nets routed incrementally as the post-route repair
# does (70 s for 1,028 buffers in run 21)
if { [info exists ::env(GRT_HOLD_REPAIR)] && $::env(GRT_HOLD_REPAIR) == 1 } {
  if { ![grt::have_routes] } {
    log_cmd read_guides $::env(RESULTS_DIR)/route.guide
  }
  log_cmd estimate_parasitics -global_routing
  puts "Hold before repair: [format %.1f [worst_slack -min]] ps"

  log_cmd global_route -start_incremental
  log_cmd repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) \
    -skip_buffer_removal -verbose
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

  log_cmd estimate_parasitics -global_routing
  puts "After hold repair: setup [format %.1f [worst_slack -max]] ps,\
    TNS [format %.1f [total_negative_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"
  write_guides $::env(RESULTS_DIR)/route.guide
}
