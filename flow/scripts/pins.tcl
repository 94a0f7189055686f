# ----------------------------------------------------------------------------
# pins.tcl  Pin placement hook
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/floorplan_step.tcl

# The generator reads the outline just made, so the session is saved first
set database $::env(OBJECTS_DIR)/pins_input.odb
write_db $database
floorplan_step pins $database $::env(OBJECTS_DIR)/pins.tcl
