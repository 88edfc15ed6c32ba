# ----------------------------------------------------------------------------
# targets.tcl : the grade lane keeps the lane's targets
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. ilv_lane targets.tcl]
