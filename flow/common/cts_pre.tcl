# ----------------------------------------------------------------------------
# cts_pre.tcl : clock wire values ahead of the tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, which suits none of
# the kit's layers. The trunks run on M5 (19 ohm/um), so the tree is built
# and repaired against M5's values.
set_wire_rc -clock -layer M5
