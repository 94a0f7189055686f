# ----------------------------------------------------------------------------
# release_input_registers.tcl  Let later steps move the input registers
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set held [open $::env(OBJECTS_DIR)/input_registers.txt]
foreach name [split [string trim [read $held]] \n] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
close $held
