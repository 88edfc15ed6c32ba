# ----------------------------------------------------------------------------
# check_util.tcl : utilization and SLVT share of one stage
# ----------------------------------------------------------------------------

source $::env(TARGETS)
set stage $::env(CHECK_STAGE)
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Areas by the plan's measure
# ----------------------------------------------------------------------------
# Cells and macros that the level places itself over its core, the hardened
# partitions taken off both. Fill is not placed logic, so it is left out.
set partitions     [expr { [info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {} }]
set cell_area      0.0
set partition_area 0.0
set cells          0
set slvt           0
set lvt            0
set fill           0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] && [$master getName] in $partitions } {
    set partition_area [expr { $partition_area + $area }]
    continue
  }
  if { [$master getType] eq "CORE_SPACER" } {
    incr fill
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE" } {
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    } elseif { [string match *_L [$master getName]] } {
      incr lvt
    }
  }
}
if { $cells == 0 } {
  puts "FAIL utilization $stage: no standard cells in $::env(STAGE_DB)"
  exit 1
}

set core_area   [expr { double([$core dx]) * [$core dy] - $partition_area }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
set slvt_pct    [expr { 100.0 * $slvt / $cells }]
set micron      [ord::dbu_to_microns 1]
set failures    0

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# The specification sets the starting utilization. The final one is reported
# against the same band but only the floorplan's is judged.
lassign [dict get $targets utilization_pct] low high
set inside [expr { $utilization >= $low && $utilization <= $high }]
if { $stage eq "floorplan" } {
  set verdict [expr { $inside ? "PASS" : "FAIL" }]
  incr failures [expr { !$inside }]
} else {
  set verdict INFO
}
puts [format "%-4s utilization %-9s %5.1f%%  (%.1f um2 of %.1f um2, target %s to %s%% at the floorplan)" \
        $verdict $stage $utilization [expr { $cell_area * $micron * $micron }] \
        [expr { $core_area * $micron * $micron }] $low $high]

set limit [dict get $targets slvt_max_pct]
set verdict [expr { $slvt_pct <= $limit ? "PASS" : "FAIL" }]
incr failures [expr { $slvt_pct > $limit }]
puts [format "%-4s SLVT share  %-9s %5.1f%%  (%d of %d cells, limit %s%%)" \
        $verdict $stage $slvt_pct $slvt $cells $limit]
puts [format "INFO LVT share   %-9s %5.1f%%  (%d of %d cells)" \
        $stage [expr { 100.0 * $lvt / $cells }] $lvt $cells]
exit [expr { $failures ? 1 : 0 }]
