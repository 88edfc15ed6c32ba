# ----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of one corner
# ----------------------------------------------------------------------------

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set design [[ord::get_db_block] getName]
set corner $::env(CORNER_NAME)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if { $::env(WRITE_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
