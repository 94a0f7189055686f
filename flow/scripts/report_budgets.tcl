# ----------------------------------------------------------------------------
# report_budgets.tcl  Partition port budgets against the placed top
# ----------------------------------------------------------------------------
# For each port group of the partitions, the worst arrival that the top gives
# an input pin, and the latest time that the top needs an output pin by, at
# the slow corner. Both are held against the budgets of the partition's SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
log_cmd estimate_parasitics -placement

set period 941
set groups {
  input  pma_data   640
  input  pma_valid  640
  input  blk_ready  380
  input  cfg_       450
  input  bist_start 520
  input  core_rst_n 520
  output blk_data   450
  output blk_type   450
  output blk_valid  600
  output sts_       700
  output bist_busy  600
  output bist_fail  600
}

set report [open $::env(REPORTS_DIR)/3_partition_budgets.txt w]
puts $report [format "%-6s %-11s %8s %10s %s" side group budget measured verdict]
foreach {side prefix budget} $groups {
  set pins [get_pins -quiet "u_phy*/${prefix}*"]
  if {![llength $pins]} continue
  set worst ""
  foreach pin $pins {
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -scenes slow]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set slack [expr {1e12 * [$end slack]}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end $pin]
    }
  }
  if {$worst eq ""} continue
  lassign $worst slack end pin
  set arrival [expr {1e12 * [[sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max] arrival]}]
  if {$side eq "input"} {
    set measured $arrival
    set verdict [expr {$measured <= $budget ? "within" : "over"}]
  } else {
    # Latest arrival the top allows at the pin, as a delay before the next edge
    set measured [expr {$period - ($arrival + $slack)}]
    set verdict [expr {$measured <= $budget ? "within" : "over"}]
  }
  puts $report [format "%-6s %-11s %8.0f %10.1f %s (%s)" $side $prefix $budget $measured $verdict [get_full_name $pin]]
}
close $report
