# ----------------------------------------------------------------------------
# spares.tcl : spare cell plan of M64
# ----------------------------------------------------------------------------
# Revision B's plan, with three band clusters moved by 1 to 2 um. Revision
# B's band clusters stand 30 um apart at b2 to b4, and legalization left b3
# and b4 30.02 um apart, past the band's 30 um spacing.
source [file join [file dirname [info script]] .. ilv_top_revb spares.tcl]

set band_moves {b3 89.0 b4 118.0 b5 147.0}
set spare_clusters [lmap cluster $spare_clusters {
  lassign $cluster name region centre mix
  if { [dict exists $band_moves $name] } {
    set centre [list [dict get $band_moves $name] [lindex $centre 1]]
  }
  list $name $region $centre $mix
}]
