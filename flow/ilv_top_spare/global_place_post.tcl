# ----------------------------------------------------------------------------
# global_place_post.tcl : port buffers, then the spare clusters
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. ilv_top port_buffers.tcl]
source [file join [file dirname [info script]] .. common spare_cells.tcl]
