# ----------------------------------------------------------------------------
# spares.tcl : spare cell plan of the lane (specification, change provisions)
# ----------------------------------------------------------------------------
# Six clusters on a grid of two columns and three rows over the 48.3 x 72.9
# um core, 24.2 um by 24.3 um apart, so that no point of the core lies more
# than 17.1 um from a cluster centre. Each holds 36 spares: 216 in all, 1.6%
# of the about 13,100 standard cells that the lane places.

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

set lane_mix {inv 5 buf 5 nand2 5 nor2 5 and2 4 aoi22 2 oai22 2 ao22 4 xor2 2 flop 2}

set spare_clusters {}
set index 0
foreach y {12.69 36.99 61.29} {
  foreach x {12.60 36.76} {
    lappend spare_clusters [list g$index grid [list $x $y] $lane_mix]
    incr index
  }
}

# A cluster spans three or four rows of at most 5 um
set spare_row_um    5.0
set spare_tie_loads 36
