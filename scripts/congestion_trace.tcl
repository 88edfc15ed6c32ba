# ----------------------------------------------------------------------------
# congestion_trace.tcl : nets and cells behind one hot gcell
# ----------------------------------------------------------------------------
# Environment: STAGE_DB (the tree stage), FASTROUTE_TCL, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, SPOT ("layer x y" in um),
# WITHOUT (spare clusters to take out, optional), GUIDE_FILE, OUTPUT.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(SPOT) spot_layer spot_x spot_y

# Clusters left out
set removed 0
foreach cluster $::env(WITHOUT) {
  foreach inst [$block getInsts] {
    if { [string match "spare_${cluster}_*" [$inst getName]] } {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
          $net setDoNotTouch 0
          $iterm disconnect
          if { [llength [$net getITerms]] == 0 } {
            odb::dbNet_destroy $net
          }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
utl::info FLW 971 "$removed spare cells taken out ($::env(WITHOUT))."

# Global route as the flow runs it
source $::env(FASTROUTE_TCL)
pin_access
global_route -allow_congestion -verbose
write_guides $::env(GUIDE_FILE)

# Overflow by layer and the use of the hot gcell
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set spot_ix 0
set spot_iy 0
for { set i 0 } { $i < [llength $grid_x] } { incr i } {
  if { [lindex $grid_x $i] <= round($spot_x * $dbu) } { set spot_ix $i }
}
for { set i 0 } { $i < [llength $grid_y] } { incr i } {
  if { [lindex $grid_y $i] <= round($spot_y * $dbu) } { set spot_iy $i }
}
set out [open $::env(OUTPUT) w]
set first [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set last  [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set total 0
for { set level $first } { $level <= $last } { incr level } {
  set layer [$tech findRoutingLayer $level]
  set overflow 0
  set gcells {}
  for { set x 0 } { $x < [llength $grid_x] } { incr x } {
    for { set y 0 } { $y < [llength $grid_y] } { incr y } {
      set capacity [$grid getCapacity $layer $x $y]
      set use [$grid getUsage $layer $x $y]
      if { $use > $capacity } {
        set overflow [expr { $overflow + $use - $capacity }]
        lappend gcells [format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex $grid_x $x]] \
                          [ord::dbu_to_microns [lindex $grid_y $y]]]
      }
    }
  }
  incr total [expr { int($overflow) }]
  puts $out [format "overflow %-4s %4d %s" [$layer getName] [expr { int($overflow) }] [join $gcells " "]]
}
puts $out "overflow all $total"

# Use of the spot's gcell and its row of neighbours on every layer
for { set level $first } { $level <= $last } { incr level } {
  set layer [$tech findRoutingLayer $level]
  set cells {}
  for { set x [expr { max(0, $spot_ix - 4) }] } { $x <= min([llength $grid_x] - 1, $spot_ix + 4) } { incr x } {
    lappend cells [format "%d/%d" [expr { int([$grid getUsage $layer $x $spot_iy]) }] \
                     [expr { int([$grid getCapacity $layer $x $spot_iy]) }]]
  }
  puts $out [format "row %-4s %s" [$layer getName] [join $cells " "]]
}

# Placed cells near the spot by kind
set box_x0 [expr { round(($spot_x - 16.0) * $dbu) }]
set box_x1 [expr { round(($spot_x + 16.0) * $dbu) }]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && ![string match CORE* [$master getType]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x < $box_x0 || $x > $box_x1 || $y > round(($spot_y + 6.0) * $dbu) } {
    continue
  }
  set name [$inst getName]
  if { [string match spare_* $name] } {
    set kind spare
  } elseif { [string match {*fec*} $name] } {
    set kind fec_path
  } elseif { [string match TAP* [$master getName]] } {
    set kind tap
  } else {
    set kind [lindex [split $name .] 0]
  }
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts $out "cells $kind $count"
}
close $out
