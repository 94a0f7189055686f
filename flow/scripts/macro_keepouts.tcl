# ----------------------------------------------------------------------------
# macro_keepouts.tcl  Placement blockages over the macro keep-outs
# ----------------------------------------------------------------------------

# Global placement leaves the keep-out empty too, not only the rows that
# tapcell cuts there. Made after the macro placer, which reads blockages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
foreach inst [find_macros] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# The partition's channels between facing memories, and their mouths, are
# kept for the pins' routing. Logic placed there overflowed global routing,
# so global placement keeps out of them; legalization may still enter. The
# top's channels hold its memory port registers.
if {$::env(FLOORPLAN_LEVEL) ne "rx_phy"} {
  return
}
set mouth [expr {round(5.0 * $dbu)}]
set widest [expr {round(20.0 * $dbu)}]
set macros [find_macros]
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > $widest} continue
    if {[$east_box yMin] != [$west_box yMin] || [$east_box yMax] != [$west_box yMax]} continue
    set y0 [expr {max([$west_box yMin] - $mouth, [$core yMin])}]
    set channel [odb::dbBlockage_create $block [$west_box xMax] $y0 [$east_box xMin] [$west_box yMax]]
    $channel setSoft
  }
}
