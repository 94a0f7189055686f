# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------------

# at_mean_arrival gives a reference pin only once the tree is built
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)

source $::env(FLOW_DIR)/scripts/memory_clock_gates.tcl
upsize_memory_clock_gates

log_cmd estimate_parasitics -placement
repair_timing_helper
log_cmd detailed_placement
