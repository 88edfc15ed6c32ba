# ----------------------------------------------------------------------------
# handoff_load.tcl : one level's hand-off views in a timing session
# ----------------------------------------------------------------------------

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
