# ----------------------------------------------------------------------------
# supply_connect.tcl  Supplies for new cells, density bands released
# ----------------------------------------------------------------------------

# Port and repair buffers are added after the grid, with their supply pins open
log_cmd global_connect

# The partial-density bands under the partition's memory pairs shape global
# placement alone. The detailed placer takes a band for a hard blockage and
# failed its rows check on the taps inside one (DPL-0004, run 55).
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    puts "Released placement band at $density% density"
  }
}
