# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair on the placement of M64
# ----------------------------------------------------------------------------
# The read path's set select fans out to 512 muxes across the die, and the
# slew repair alone left it 53 ps short at the slow corner, so setup is
# repaired here with ideal clocks before the detailed placer legalizes.
# The repair also mends hold as it goes. With ideal clocks the SRAMs are
# not yet clocked ahead of their bank interface, which the tree stage does,
# and their inputs took 41 buffers here that no mode needed, in release 1.2
# and again in the first spare layout. Their hold is left to later stages.
estimate_parasitics -placement
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] \
                   -filter "direction == input"]
set_false_path -hold -to $sram_inputs
repair_timing -setup -repair_tns 100 -hold_margin $::env(PLACE_HOLD_MARGIN)
unset_path_exceptions -hold -to $sram_inputs
