# ----------------------------------------------------------------------------
# tapcell.tcl : well taps and end caps
# ----------------------------------------------------------------------------

# Taps every 20 um in a checkerboard keep every cell well inside the kit's
# 30 um reach, also in the short rows beside macros.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
