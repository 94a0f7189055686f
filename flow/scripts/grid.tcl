# ----------------------------------------------------------------------------
# grid.tcl  Power grid hook
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/floorplan_step.tcl

floorplan_step grid $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb $::env(OBJECTS_DIR)/grid.tcl
