# ----------------------------------------------------------------------------
# targets.tcl : the metal-only change keeps the spare top's targets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. ilv_top_spare targets.tcl]
