# ----------------------------------------------------------------------------
# pins.tcl : revision B's signal pins, shapes and all
# ----------------------------------------------------------------------------
# Every signal pin takes the layer, centre and size that it has in revision
# B's routed DEF. The pin placement file of its flow gives centres alone, so
# the pins came out shorter than revision B's, and it also places one point
# of each supply pin, which took the place of the grid's M7 strap pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stream [open $::env(PIN_DEF_FILE)]
set text [read $stream]
close $stream
set start [string first "\nPINS " $text]
set end   [string first "\nEND PINS" $text]
if { $start < 0 || $end < $start } {
  utl::error FLW 993 "No PINS section in $::env(PIN_DEF_FILE)."
}

set placed 0
foreach entry [regexp -all -inline {\n\s+- [^;]*;} [string range $text $start $end]] {
  if { ![regexp {^\s+- (\S+) \+ NET \S+ .*USE SIGNAL} $entry -> name] } {
    continue
  }
  if { ![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*;} \
          $entry -> layer x0 y0 x1 y1 x y] } {
    utl::error FLW 994 "Pin $name of $::env(PIN_DEF_FILE) has no single shape in orientation N."
  }
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 995 "Pin $name of $::env(PIN_DEF_FILE) is not in the design."
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x + ($x0 + $x1) / 2.0) / $dbu }] [expr { ($y + ($y0 + $y1) / 2.0) / $dbu }]] \
    -pin_size [list [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }]]
  incr placed
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 996 "$unplaced signal pins are not in $::env(PIN_DEF_FILE)."
}
utl::info FLW 997 "$placed signal pins placed as in $::env(PIN_DEF_FILE)."
