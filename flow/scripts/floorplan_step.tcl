# ----------------------------------------------------------------------------
# floorplan_step.tcl  Run one step of the floorplan generator
# ----------------------------------------------------------------------------

proc floorplan_step {step database output args} {
  set generator $::env(FLOW_DIR)/floorplan/floorplan.py
  exec openroad -python -no_splash -exit $generator $step $::env(FLOORPLAN_LEVEL) $database $output {*}$args \
    >@ stdout 2>@ stderr
  log_cmd source $output
}
