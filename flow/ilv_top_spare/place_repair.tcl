# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair on the placement, before legalization
# ----------------------------------------------------------------------------
# The read path's set select fans out to 512 muxes across the die, and the
# slew repair alone left it 53 ps short at the slow corner, so setup is
# repaired here with ideal clocks before the detailed placer legalizes.
# The repair also mends hold as it goes, which with ideal clocks put 41
# buffers on SRAM inputs in release 1.2 that no mode needed, so it keeps
# to the flow's hold margin for estimates.

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -hold_margin $::env(PLACE_HOLD_MARGIN)
