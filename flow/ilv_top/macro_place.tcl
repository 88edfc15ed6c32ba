# ----------------------------------------------------------------------------
# macro_place.tcl : lane row and SRAM pairs of ilv_top
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan dimensions (um)
# ============================================================================
# Six rows over the lanes hold the dm port buffers, two of them lost to the
# row halo. With five, the floorplan kept no row there. The band and the
# south strip were cut to reach 56% utilization.
set port_strip        1.62
set lane_channel      2.0
set routing_band     18.36
set east_strip       16.0
set sram_gap          0.1

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]

# Lane origins step by 0.432 um, a multiple of both the M5 pitch and the
# site width, so that lane pins line up with the top's vertical tracks.
set lane_grid   0.432

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc index_in_name {pattern name} {
  if {![regexp $pattern $name -> index]} {
    utl::error FLW 901 "No index in instance name $name"
  }
  return $index
}

proc macro_size {cell} {
  set master [[odb::dbBlock_findInst [ord::get_db_block] [get_full_name $cell]] getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# ============================================================================
# Lane row along the north edge
# ============================================================================
set lanes [get_cells -hierarchical -filter "ref_name == ilv_lane"]
if {[llength $lanes] != 4} {
  utl::error FLW 902 "Expected 4 ilv_lane instances, found [llength $lanes]"
}
lassign [macro_size [lindex $lanes 0]] lane_width lane_height

set lane_pitch [expr {ceil(($lane_width + $lane_channel) / $lane_grid) * $lane_grid}]
set lane_row_width [expr {3 * $lane_pitch + $lane_width}]
set lane_x0 [snap [expr {($core_x0 + $core_x1 - $lane_row_width) / 2.0}] $lane_grid 0.0]
# Rows above the lanes hold the input buffers of the dm ports.
set lane_y  [expr {$core_y1 - $port_strip - $lane_height}]

foreach lane $lanes {
  set name  [get_full_name $lane]
  set index [index_in_name {lane\D*(\d+)} $name]
  set x     [expr {$lane_x0 + $index * $lane_pitch}]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0 -exact
  set lane_x($index) $x
}

# ============================================================================
# SRAM pairs below the routing band
# ============================================================================
# Pair c holds bank c (mirrored, pins east) and bank c+4 (pins west) with
# the pin channel between them; pairs abut back to back.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 8} {
  utl::error FLW 903 "Expected 8 fakeram_256x128 instances, found [llength $srams]"
}
lassign [macro_size [lindex $srams 0]] sram_width sram_height

# SRAM pins are M4 bars on a 0.288 um pitch: the origin on the M4 track grid
# puts every pin on a track.
set m4_pitch 0.048
set sram_y  [expr {floor(($lane_y - $routing_band - $sram_height) / $m4_pitch) * $m4_pitch}]
set pin_channel [expr {($core_x1 - $core_x0 - $east_strip - 8 * $sram_width) / 4.0}]
set pair_pitch  [expr {2 * $sram_width + $pin_channel}]

foreach sram $srams {
  set name  [get_full_name $sram]
  set bank  [index_in_name {bank\D*(\d+)} $name]
  set pair  [expr {$bank % 4}]
  set pair_x [expr {$core_x0 + $pair * $pair_pitch}]
  if {$bank < 4} {
    set x [snap $pair_x $site_width $core_x0]
    set orientation MY
  } else {
    # Back to back with the next pair's first SRAM, and kept clear of its M4
    # obstruction by more than the M4 spacing, which rounding to sites alone
    # can leave at 20 nm
    set x [expr {floor(($pair_x + $pair_pitch - $sram_width - $sram_gap) / $site_width) * $site_width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
}

foreach cell [concat $lanes $srams] {
  [odb::dbBlock_findInst $block [get_full_name $cell]] setPlacementStatus FIRM
}
