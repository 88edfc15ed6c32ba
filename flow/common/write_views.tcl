# ----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of one corner
# ----------------------------------------------------------------------------

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)

# Port delays and arcs count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set design [[ord::get_db_block] getName]
set corner $::env(CORNER_NAME)
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if { $::env(WRITE_LEF) ne "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
