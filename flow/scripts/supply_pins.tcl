# ----------------------------------------------------------------------------
# supply_pins.tcl  Keep the supply pins on the top strap layer only
# ----------------------------------------------------------------------------
# The rails run to the die edge, because the core fills the die, and pdngen
# makes pins of their ends too. The level's supply pins are its straps on
# SUPPLY_PIN_LAYER, so the others are removed.

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} continue
  foreach pin [$bterm getBPins] {
    set keep 0
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq $::env(SUPPLY_PIN_LAYER)} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbBPin_destroy $pin
      incr removed
    }
  }
}
utl::info FLW 940 "$removed supply pins off $::env(SUPPLY_PIN_LAYER) removed"
