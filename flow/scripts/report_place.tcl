# ----------------------------------------------------------------------------
# report_place.tcl  Placed timing, cells, threshold mix and utilization
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
log_cmd estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# ============================================================================
# Timing at each corner
# ============================================================================

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
  puts $report [format "%-6s setup WNS %8.1f ps   TNS %10.1f ps   hold WNS %8.1f ps" $corner $setup $total $hold]
}
puts $report "setup violating endpoints [sta::endpoint_violation_count max]"

# ============================================================================
# Cells
# ============================================================================

set cells 0
set area 0.0
set macro_area 0.0
set flops 0
set gated 0
array set threshold {L 0 R 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> kind]} {
    incr threshold($kind)
  }
  if {[regexp {^(SDFH|DFF)} $name]} {
    incr flops
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gated
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d   cell area %.1f um2   macro area %.1f um2" $cells $area $macro_area]
puts $report [format "utilization %.1f %%" [expr {100 * ($area + $macro_area) / $core_area}]]
set slvt_share [expr {100.0 * $threshold(SL) / $cells}]
puts $report [format "threshold LVT %d  RVT %d  SLVT %d   SLVT share %.1f %% (at most 25 %%)" \
  $threshold(L) $threshold(R) $threshold(SL) $slvt_share]
if {$slvt_share > 25.0} {
  utl::warn FLW 950 [format "SLVT share %.1f %% is over 25 %%" $slvt_share]
}
puts $report [format "flops %d   directly behind a clock gate %d (%.1f %%)" $flops $gated \
  [expr {$flops ? 100.0 * $gated / $flops : 0}]]
close $report

# ============================================================================
# Worst paths at the slow corner
# ============================================================================

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -scenes slow \
  > $::env(REPORTS_DIR)/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 -scenes slow \
  > $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -scenes fast \
  > $::env(REPORTS_DIR)/3_place_hold.txt
