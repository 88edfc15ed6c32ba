# ----------------------------------------------------------------------------
# pins.tcl : revision B's signal pins, from its pin placement file
# ----------------------------------------------------------------------------
# Every signal pin is placed as revision B's pin placement file has it. The
# file also places one point of each supply pin, which would take the place
# of the grid's M7 strap pins, so those lines are left out.
set block [ord::get_db_block]
set stream [open $::env(LANE_PIN_FILE)]
set placed 0
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^place_pin -pin_name (\S+) } $line -> name] } {
    continue
  }
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 993 "Pin $name of $::env(LANE_PIN_FILE) is not in the design."
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  eval $line
  incr placed
}
close $stream

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 994 "$unplaced signal pins are not in $::env(LANE_PIN_FILE)."
}
utl::info FLW 995 "$placed signal pins placed from $::env(LANE_PIN_FILE)."
