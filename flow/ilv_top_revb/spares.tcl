# ----------------------------------------------------------------------------
# spares.tcl : spare cell plan of revision B
# ----------------------------------------------------------------------------
# Release 1.3's grid and pool, with s3 and s4 at the edges of the south
# strip's hot span, and clusters on the routing band's centre line.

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

set grid_mix   {inv 1 buf 1 nand2 1 nor2 1 and2 2 aoi22 1 oai22 1 ao22 1 xor2 1 flop 1}
set pool_mix   {inv 2 buf 3 nand2 3 nor2 3 and2 16 aoi22 1 oai22 1 ao22 4 xor2 1 flop 1}
set decode_mix {inv 3 buf 2 nand2 6 nor2 6 and2 4 aoi22 2 oai22 2 ao22 2 xor2 1 flop 1}

# A frame controller fix takes an inverter on each compare input that
# changes, so band clusters hold three
set band_mix   {inv 3 buf 1 nand2 2 nor2 2 and2 2 aoi22 1 oai22 1 ao22 1 xor2 2 flop 1}

set spare_clusters {}

# SRAM channels (between banks c and c + 4) and the east strip
set index 0
foreach {region x} {channel0 24.67 channel1 71.57 channel2 118.47 channel3 165.37 east 196.82} {
  foreach y {22.0 50.0 78.0} {
    lappend spare_clusters [list c$index $region [list $x $y] $grid_mix]
    incr index
  }
}

# South strip under the SRAMs, with s3 and s4 at the edges of the span
# under banks 5 and 2 where the fec wiring is densest, in the row against
# the SRAMs; and the port strip
set index 0
foreach {x y} {14.0 6.7 40.0 6.7 58.0 6.7 80.0 7.8 111.0 7.8 134.0 6.7 150.0 6.7 180.0 6.7 196.0 6.7} {
  lappend spare_clusters [list s$index south [list $x $y] $grid_mix]
  incr index
}
set index 0
foreach x {14.0 40.0 66.0 92.0 118.0 144.0 170.0 196.0} {
  lappend spare_clusters [list n$index north [list $x 185.4] $grid_mix]
  incr index
}

# Routing band, on its centre line between the hot spots of the global route
set index 0
foreach x {8.0 34.0 60.0 90.0 120.0 148.0 176.0 202.0} {
  lappend spare_clusters [list b$index band [list $x 101.0] $band_mix]
  incr index
}

# Pool at the counters and the register file
lappend spare_clusters [list p0 pool {near u_event_counters.*} $pool_mix]
lappend spare_clusters [list p1 pool {near u_event_counters.*} $pool_mix]
lappend spare_clusters [list p2 pool {near u_event_counters.* u_regfile.*} $pool_mix]
lappend spare_clusters [list p3 pool {near u_event_counters.* u_regfile.*} $pool_mix]
lappend spare_clusters [list p4 pool {near u_regfile.write_address* u_regfile.read_address*} $decode_mix]

set spare_row_um    5.0
set spare_tie_loads 36
