# ----------------------------------------------------------------------------
# place_prepare.tcl  Scan stitch and input registers before placement
# ----------------------------------------------------------------------------

# A quick placement gives the flops a location for the chain order. The
# placement proper then starts afresh with the chains in the netlist, so
# that the ports that they use get their buffers too.
log_cmd global_placement -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

if {[env_var_exists_and_non_empty INPUT_REGISTER_PORTS]} {
  source $::env(FLOW_DIR)/scripts/input_registers.tcl
}
