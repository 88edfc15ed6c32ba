# ----------------------------------------------------------------------------
# eco_hold.tcl : routed hold repair, with the router's overflow table
# ----------------------------------------------------------------------------
# The repair's incremental global route prints no congestion table of its
# own, and the congestion check must read the router's overflow count after
# the repair as well as before it. The common repair is run with that route
# asked to print its table.
rename global_route global_route_quiet
proc global_route { args } {
  if { "-end_incremental" in $args && "-verbose" ni $args } {
    lappend args -verbose
  }
  global_route_quiet {*}$args
}

source [file join [file dirname [info script]] .. common eco_hold.tcl]
