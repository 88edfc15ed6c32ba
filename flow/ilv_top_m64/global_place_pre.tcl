# ----------------------------------------------------------------------------
# global_place_pre.tcl : density cap over the south strip of M64
# ----------------------------------------------------------------------------
# The fec output wiring is densest in the strip under banks 5 and 2, where
# revision A's one gcell over capacity lay (M4 at 97.5, 4.0 um). The span
# between the two strip clusters there takes fewer cells than the placer's
# target, so that the wires to the fec pins keep their tracks.
set strip_span_x0   80.0
set strip_span_x1  112.0
set strip_density   0.35

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The strip runs from the core's south edge to the SRAMs' lower edge
set strip_top {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    set bottom [[$inst getBBox] yMin]
    if { $strip_top eq {} || $bottom < $strip_top } {
      set strip_top $bottom
    }
  }
}
if { $strip_top eq {} } {
  utl::error FLW 961 "No SRAM found to bound the south strip."
}

set region [list $strip_span_x0 [ord::dbu_to_microns [$core yMin]] $strip_span_x1 [ord::dbu_to_microns $strip_top]]
create_blockage -region $region -max_density [expr { round($strip_density * 100) }]
utl::info FLW 962 [format "Placement density capped at %.0f%% over %s um." [expr { $strip_density * 100 }] $region]
