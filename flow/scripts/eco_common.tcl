# ----------------------------------------------------------------------------
# eco_common.tcl  Loading, extraction and reports shared by the routed-database stages
# ----------------------------------------------------------------------------
# Sourced by post_route_eco.tcl and vt_swap_stage.tcl.

proc eco_log {message} {
  puts "ECO: $message"
}

# Extraction runs in a session of its own on a copy of the database, since
# extract_parasitics drops the router's patches, after which the router
# found pins of untouched nets unvisited
proc eco_extract {name} {
  set odb $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  orfs_write_db $odb
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  file delete $odb
  if {![env_var_exists_and_non_empty CORNERS]} {
    log_cmd read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

proc eco_report {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  eco_log [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $label [expr {$setup}] [expr {$tns}] [expr {$hold}]]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  return [list $setup $hold]
}

# A routed database with the level's corners and no constraints. The port
# budgets of the SDC are taken against the mean clock arrival at the
# registers (at_mean_arrival), so the SDC is read once, after the extracted
# parasitics: ORFS's load_design reads the SDC that the global route wrote,
# with reference registers chosen on its estimates, and a second read of
# the SDC kept both sets of input delays (run 35's pma_* hold repair was
# 47 ps early at the fast corner).
proc eco_load {design_file} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/$design_file
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    log_cmd source $::env(LAYER_PARASITICS_FILE)
  } else {
    log_cmd source $::env(PLATFORM_DIR)/setRC.tcl
  }
}

# The level's flow SDC on the propagated tree, after read_spef
proc eco_read_sdc {} {
  if {[llength [all_clocks]] > 0} {
    error "ECO: constraints were read before the parasitics"
  }
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach key [array names ::clock_arrival::chosen] {
    eco_log "port budgets against [lindex [split $key ,] 1]"
  }
}

