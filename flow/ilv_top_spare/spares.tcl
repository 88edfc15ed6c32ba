# ----------------------------------------------------------------------------
# spares.tcl : spare cell plan of the top (specification, change provisions)
# ----------------------------------------------------------------------------
# A grid of 32 clusters at a pitch of at most 30 um over the standard-cell
# area outside the routing band: three down the middle of each SRAM channel
# and of the east strip, nine along the south strip and eight along the
# north port strip. Beside it, a pool of five clusters at the event counters
# and the register file holds the gates of a change the size of version 2.

set spare_kinds {
  inv   {INVx1_ASAP7_75t_R   hi}
  buf   {BUFx2_ASAP7_75t_R   hi}
  nand2 {NAND2x1_ASAP7_75t_R lo}
  nor2  {NOR2x1_ASAP7_75t_R  lo}
  and2  {AND2x2_ASAP7_75t_R  lo}
  aoi22 {AOI22x1_ASAP7_75t_R lo}
  oai22 {OAI22x1_ASAP7_75t_R lo}
  ao22  {AO22x1_ASAP7_75t_R  lo}
  xor2  {XOR2x2_ASAP7_75t_R  lo}
  flop  {SDFHx1_ASAP7_75t_R  lo}
}

set grid_mix {inv 1 buf 1 nand2 1 nor2 1 and2 2 aoi22 1 oai22 1 ao22 1 xor2 1 flop 1}
set pool_mix {inv 2 buf 3 nand2 3 nor2 3 and2 16 aoi22 1 oai22 1 ao22 4 xor2 1 flop 1}
set decode_mix {inv 3 buf 2 nand2 6 nor2 6 and2 4 aoi22 2 oai22 2 ao22 2 xor2 1 flop 1}

set spare_clusters {}

# SRAM channels (between banks c and c + 4) and the east strip
set index 0
foreach {region x} {channel0 24.67 channel1 71.57 channel2 118.47 channel3 165.37 east 196.82} {
  foreach y {22.0 50.0 78.0} {
    lappend spare_clusters [list c$index $region [list $x $y] $grid_mix]
    incr index
  }
}

# South strip, in its upper rows clear of the fec pin edge and under the
# SRAMs, clear of the channel mouths, where clusters left gcells of the
# global route over capacity; and the port strip above the lanes
set index 0
foreach x {14.0 40.0 58.0 88.0 104.0 134.0 150.0 180.0 196.0} {
  lappend spare_clusters [list s$index south [list $x 6.7] $grid_mix]
  incr index
}
set index 0
foreach x {14.0 40.0 66.0 92.0 118.0 144.0 170.0 196.0} {
  lappend spare_clusters [list n$index north [list $x 185.4] $grid_mix]
  incr index
}

# Pool, at the counters, where they meet the register file, and at the
# register file's address registers, which the decode gates of a change
# like version 2's read
lappend spare_clusters [list p0 pool {near u_event_counters.*} $pool_mix]
lappend spare_clusters [list p1 pool {near u_event_counters.*} $pool_mix]
lappend spare_clusters [list p2 pool {near u_event_counters.* u_regfile.*} $pool_mix]
lappend spare_clusters [list p3 pool {near u_event_counters.* u_regfile.*} $pool_mix]
lappend spare_clusters [list p4 pool {near u_regfile.write_address* u_regfile.read_address*} $decode_mix]

set spare_row_um    5.0
set spare_tie_loads 36
