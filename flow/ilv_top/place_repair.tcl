# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair on the placement, before legalization
# ----------------------------------------------------------------------------
# The read path's set select fans out to 512 muxes across the die, and the
# slew repair alone left it 53 ps short at the slow corner, so setup is
# repaired here with ideal clocks before the detailed placer legalizes.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
