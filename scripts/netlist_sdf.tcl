# ----------------------------------------------------------------------------
# netlist_sdf.tcl : SDF of one routed level, corner and mode
# ----------------------------------------------------------------------------
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_sdf -divider . -digits 4 $::env(SDF_FILE)
