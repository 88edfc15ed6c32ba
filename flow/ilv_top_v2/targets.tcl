# ----------------------------------------------------------------------------
# targets.tcl : version 2 keeps the top's floorplan targets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. ilv_top targets.tcl]
