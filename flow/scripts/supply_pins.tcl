# ----------------------------------------------------------------------------
# supply_pins.tcl  Keep the supply pins on the top strap layer only
# ----------------------------------------------------------------------------
# The rails run to the die edge, because the core fills the die, and pdngen
# adds their ends to the supply pins. The level's supply pins are its straps
# on SUPPLY_PIN_LAYER, so each pin is rebuilt from those shapes alone.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} continue
  set kept {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $::env(SUPPLY_PIN_LAYER)} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}
utl::info FLW 940 "$removed supply pin shapes off $::env(SUPPLY_PIN_LAYER) removed"
