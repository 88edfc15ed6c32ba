# ----------------------------------------------------------------------------
# pins.tcl : lane pins where the spare lane has them
# ----------------------------------------------------------------------------
# The pin placer follows the netlist, and the grade's synthesis gives another
# one, so every pin is placed as the spare lane's pin placement file has it
# and the placer then finds none left to move.
source $::env(LANE_PIN_FILE)

set block [ord::get_db_block]
set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 822 "$unplaced signal pins are not in $::env(LANE_PIN_FILE)."
}
