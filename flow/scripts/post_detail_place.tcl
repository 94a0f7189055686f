# ----------------------------------------------------------------------------
# post_detail_place.tcl  Setup repair on the legal placement
# ----------------------------------------------------------------------------

# Hold is repaired after the clock tree, where the tree's skew is known
repair_timing_helper -setup
log_cmd detailed_placement
log_cmd estimate_parasitics -placement
log_cmd global_connect

if {[file exists $::env(OBJECTS_DIR)/input_registers.txt]} {
  source $::env(FLOW_DIR)/scripts/release_input_registers.tcl
}
