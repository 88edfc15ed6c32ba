# ----------------------------------------------------------------------------
# blockage_grid.tcl : gcell use of blockages alone, and the routed DEF
# ----------------------------------------------------------------------------
# The router counts obstructions, supply straps and its layer adjustment as
# use. A route with every net left out gives that share, which the congestion
# map takes off both capacity and use.

read_db $::env(STAGE_DB)
write_def $::env(DEF_FILE)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -skip_large_fanout_nets 0
source [file join [file dirname [info script]] congestion_grid.tcl]
