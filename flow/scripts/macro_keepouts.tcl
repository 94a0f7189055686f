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
# Below each partition pair, a band at 30% density: the memories block M1
# to M4, so every wire that leaves a pair's channel turns east or west under
# it. Run 53's first global route overflowed there, east of memory 1 and
# under its channel, with cells at 46% of the band's area, and its
# incremental route after the setup repair stopped on congestion (GRT-0116).
if {$::env(FLOORPLAN_LEVEL) ne "rx_phy"} {
  return
}
set mouth [expr {round(5.0 * $dbu)}]
set band_side [expr {round(3.0 * $dbu)}]
set band_depth [expr {round(12.0 * $dbu)}]
set band_density 30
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
foreach west $macros {
  set west_box [$west getBBox]
  foreach east $macros {
    set east_box [$east getBBox]
    set gap [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$gap <= 0 || $gap > $widest} continue
    if {[$east_box yMin] != [$west_box yMin]} continue
    set x0 [expr {max([$west_box xMin] - $band_side, [$core xMin])}]
    set x1 [expr {min([$east_box xMax] + $band_side, [$core xMax])}]
    set y1 [expr {[$west_box yMin] - $halo_y}]
    set y0 [expr {max($y1 - $band_depth, [$core yMin])}]
    set band [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $band setMaxDensity $band_density
    puts "Pair band below [$west getName] and [$east getName]:\
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]\
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] at $band_density%"
  }
}

