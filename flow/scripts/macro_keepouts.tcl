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
