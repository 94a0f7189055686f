# ----------------------------------------------------------------------------
# abstract.tcl  LEF and Liberty views of a hardened level
# ----------------------------------------------------------------------------
# One corner a session (ABSTRACT_CORNER), because with several corners loaded
# every view gets the slow clock-to-output. The SDC is read without drivers,
# so the top's own port buffers are not counted twice.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(ABSTRACT_CORNER)
set source_stage [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set routed [expr {$source_stage eq "6_final"}]
set built [expr {[string index $source_stage 0] >= 4}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source_stage.odb

# Port budgets count from the built tree's mean arrival
set ::abstract_view 1
set ::clock_tree_built $built
set design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_DIR)/$design/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed views take the extracted parasitics of this corner's RC
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# The view carries the tree's insertion delay in its arcs
set_clock_latency -source 0 [all_clocks]
# Views of an earlier stage go to a folder of their own
set views $::env(RESULTS_DIR)
if {!$routed} {
  set views $::env(RESULTS_DIR)/views_$source_stage
  file mkdir $views
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Mean clock arrival at the level's registers from its clock port, which the
# top's clock pins are delayed against (partition_clock_delay.tcl). The
# view's own clock pin attributes give only the extremes.
set latency_file [open $views/${design}_${corner}_clock.tcl w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $latency_file "set ::register_latency($name) [format %.1f [mean_clock_arrival $name]]"
}
close $latency_file

# The SDC's derates on the inputs' setup and hold values, which
# write_timing_model leaves nominal (view_derates.tcl); last, since it sets
# the derates to 1.0
source $::env(FLOW_DIR)/scripts/view_derates.tcl
view_derates::run $views/${design}_$corner.lib
