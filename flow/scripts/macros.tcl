# ----------------------------------------------------------------------------
# macros.tcl  Macro placement hook
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/floorplan_step.tcl

floorplan_step macros $::env(RESULTS_DIR)/2_1_floorplan.odb $::env(OBJECTS_DIR)/macros.tcl

# Placed macros are held, so the macro placer leaves them where they are
foreach inst [find_macros] {
  $inst setPlacementStatus FIRM
}

