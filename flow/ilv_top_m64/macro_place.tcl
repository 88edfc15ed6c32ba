# ----------------------------------------------------------------------------
# macro_place.tcl : lane row and stacked SRAM halves of M64
# ----------------------------------------------------------------------------
# The lanes stand where revision B placed them, and each bank's two halves
# where its 256x128 stood: the high half against the old top edge, the low
# half below it, both mirrored as the bank was so that their pins face the
# pair's pin channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Revision B's macro sites
# ============================================================================
set base_file $::env(MACRO_BASE_FILE)
set sites [dict create]
set stream [open $base_file]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^place_macro -macro_name \{([^\}]+)\} -location \{([-0-9.]+) ([-0-9.]+)\} -orientation (\S+)} \
          $line -> name x y orientation] } {
    dict set sites $name [list $x $y $orientation]
  }
}
close $stream
if { [dict size $sites] != 12 } {
  utl::error FLW 971 "Expected 12 macro sites in $base_file, found [dict size $sites]."
}

# ============================================================================
# Lanes
# ============================================================================
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lassign [dict get $sites $lane] x y orientation
  place_macro -macro_name $lane -location [list $x $y] -orientation $orientation -exact
}

# ============================================================================
# SRAM halves
# ============================================================================
# Two halves are exactly as tall as the 256x128, so the gap that the M4
# obstructions need moves the low half down into the south strip's row
# halo. The obstructions are wide metal, which the spacing table holds
# 0.072 um from other metal, and the gap is kept on the M4 track grid so
# that both halves keep their pins on tracks: two tracks, 0.096 um. One
# track left the router eight spacing faults between the halves.
set m4_pitch   0.048
set stack_gap  [expr { 2 * $m4_pitch }]
set halves [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if { [llength $halves] != 16 } {
  utl::error FLW 972 "Expected 16 fakeram_256x64 instances, found [llength $halves]."
}
set half_height [expr { [[[odb::dbBlock_findInst $block [get_full_name [lindex $halves 0]]] getMaster] getHeight] / double($dbu) }]

foreach half $halves {
  set name [get_full_name $half]
  if { ![regexp {^(u_bank[0-7])\.u_ram_(low|high)$} $name -> bank part] } {
    utl::error FLW 973 "Unexpected SRAM instance $name."
  }
  lassign [dict get $sites $bank.u_ram] x y orientation
  if { $part eq "high" } {
    set y [expr { $y + $half_height }]
  } else {
    set y [expr { $y - $stack_gap }]
  }
  if { abs($y / $m4_pitch - round($y / $m4_pitch)) > 1e-6 } {
    utl::error FLW 974 "$name at y $y um is off the M4 track grid."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 975 [format "%s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

foreach name [concat {u_lane0 u_lane1 u_lane2 u_lane3} [lmap half $halves { get_full_name $half }]] {
  [odb::dbBlock_findInst $block $name] setPlacementStatus FIRM
}
