# ----------------------------------------------------------------------------
# targets.tcl : the derivative M64 keeps the top's targets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. ilv_top targets.tcl]
