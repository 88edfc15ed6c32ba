# ----------------------------------------------------------------------------
# port_buffers.tcl : north and south port buffers under their pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set rows  [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core  [$block getCoreArea]

# The global placer leaves the dm and fec port buffers several um off their
# pins, and the jogs crowd the strip at the die edge; each buffer is put in
# one of the three rows next to its pin's edge, in x order.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach {side pattern} {north dm* south fec*} {
  set targets {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer]
  }

  set slot 0
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set x [expr {$x / $site_width * $site_width}]
    set row [expr {$slot % 3}]
    if {$side eq "north"} {
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$core yMin] + $row * $row_height}]
    }
    set row_index [expr {($y - [$core yMin]) / $row_height}]
    $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    incr slot
  }
  utl::info FLW 931 "$slot $side port buffers moved under their pins"
}
