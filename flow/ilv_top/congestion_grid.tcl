# ----------------------------------------------------------------------------
# congestion_grid.tcl : capacity and use of every gcell
# ----------------------------------------------------------------------------
# Runs after a global route, in the flow or from blockage_grid.tcl, and writes
# one line for each routing layer and gcell: layer x y capacity use.

if {[info exists ::env(GRID_FILE)]} {
  set grid_file $::env(GRID_FILE)
} else {
  set grid_file $::env(REPORTS_DIR)/congestion_grid.txt
}

set tech [ord::get_db_tech]
set grid [[ord::get_db_block] getGCellGrid]
set count_x [llength [$grid getGridX]]
set count_y [llength [$grid getGridY]]
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last  [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

set out [open $grid_file w]
for {set level $first} {$level <= $last} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name  [$layer getName]
  for {set x 0} {$x < $count_x} {incr x} {
    for {set y 0} {$y < $count_y} {incr y} {
      puts $out "$name $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
    }
  }
}
close $out
