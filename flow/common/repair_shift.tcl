# ----------------------------------------------------------------------------
# repair_shift.tcl : hold repair of the clock tree stage in scan shift
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(STAGE_DB)

# The flow constraints time the functional clocks alone. In shift one clock
# reaches every tree, so paths between the clk_core and the lane trees, and
# from scan_in, are held only there. They are repaired under the shift
# mode's own constraints, on the wire values of the tree stage.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min
write_db $::env(OUTPUT_DB)
