# ----------------------------------------------------------------------------
# repair_shift_fast.tcl : shift hold repair of the tree stage, fast corner
# ----------------------------------------------------------------------------
# As repair_shift.tcl, but on the fast corner alone. The lane's shift
# constraints take the top's tree window from the corner loaded, so with
# both corners the slow window would be repaired at the fast one, and one
# corner picks the port-budget reference as sign-off does.

foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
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
