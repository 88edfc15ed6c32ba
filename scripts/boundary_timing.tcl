# ----------------------------------------------------------------------------
# boundary_timing.tcl : lane pin classes timed flat or on the views
# ----------------------------------------------------------------------------

if { $::env(BOUNDARY_SETUP) eq "flat" } {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  foreach library $::env(CORNER_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(STAGE_DB)
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] boundary_classes.tcl]
