# ----------------------------------------------------------------------------
# check_congestion.tcl : global route overflow by layer
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)
set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# A routed database keeps the grid of its first global route, which later
# repairs leave stale. With ROUTED_AS_IS set, an empty incremental session
# makes the router count every net's wires as they are.
if { [info exists ::env(ROUTED_AS_IS)] && $::env(ROUTED_AS_IS) } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  global_route -end_incremental
}

set grid  [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if { [llength $grid_x] == 0 || [llength $grid_y] == 0 } {
  puts "FAIL congestion: $::env(STAGE_DB) holds no global route grid"
  exit 1
}

# Signal grid for the congestion map
set ::env(GRID_FILE) $::env(SIGNAL_GRID_FILE)
source $::env(CONGESTION_GRID_TCL)

# ----------------------------------------------------------------------------
# Overflow over the router's adjusted capacity
# ----------------------------------------------------------------------------
# Capacity and use of a gcell both count blockages and supply straps, and
# so does the figure of the fullest gcell.
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last  [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set total_overflow 0
set total_gcells   0
set worst_ratio    0.0
set worst_place    {}
set micron [ord::dbu_to_microns 1]
puts [format "%-6s %10s %8s" layer overflow gcells]
for { set level $first } { $level <= $last } { incr level } {
  set layer [$tech findRoutingLayer $level]
  set overflow 0
  set gcells   0
  for { set x 0 } { $x < [llength $grid_x] } { incr x } {
    for { set y 0 } { $y < [llength $grid_y] } { incr y } {
      set gcell_capacity [$grid getCapacity $layer $x $y]
      set gcell_use      [$grid getUsage $layer $x $y]
      if { $gcell_use > $gcell_capacity } {
        set overflow [expr { $overflow + $gcell_use - $gcell_capacity }]
        incr gcells
      }
      if { $gcell_capacity > 0 && $gcell_use / $gcell_capacity > $worst_ratio } {
        set worst_ratio [expr { double($gcell_use) / $gcell_capacity }]
        set worst_place [format "%s at (%.1f, %.1f) um" [$layer getName] \
                           [expr { [lindex $grid_x $x] * $micron }] [expr { [lindex $grid_y $y] * $micron }]]
      }
    }
  }
  puts [format "%-6s %10.0f %8d" [$layer getName] $overflow $gcells]
  set total_overflow [expr { $total_overflow + $overflow }]
  incr total_gcells $gcells
}

# Detailed routing is planned on a global route without overflow
set verdict [expr { $total_overflow == 0 ? "PASS" : "FAIL" }]
puts [format "%s congestion: overflow %.0f tracks on %d gcells, fullest gcell %.0f%% (%s)" \
        $verdict $total_overflow $total_gcells [expr { 100.0 * $worst_ratio }] $worst_place]
exit [expr { $total_overflow == 0 ? 0 : 1 }]
