# ----------------------------------------------------------------------------
# global_place_post.tcl : strip cap lifted, port buffers, spare clusters
# ----------------------------------------------------------------------------
# The detailed placer treats a blockage with a density cap as a hard one and
# rejects the taps under it, so the cap shapes the global placement only and
# is taken off before the spares are made.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] .. ilv_top port_buffers.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]
