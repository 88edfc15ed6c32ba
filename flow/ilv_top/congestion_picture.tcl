# ----------------------------------------------------------------------------
# congestion_picture.tcl : congestion map of a global route
# ----------------------------------------------------------------------------
# openroad -gui: the heat map is drawn only with the GUI running.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ============================================================================
# Signal use over the tracks that blockages leave
# ============================================================================
set blockage [dict create]
set dump [open $::env(BLOCKAGE_FILE)]
while {[gets $dump line] >= 0} {
  lassign $line layer x y capacity use
  dict set blockage "$layer $x $y" $use
}
close $dump

set tech [ord::get_db_tech]
set grid [[ord::get_db_block] getGCellGrid]
set dump [open $::env(GRID_FILE)]
while {[gets $dump line] >= 0} {
  lassign $line layer x y capacity use
  set blocked [dict get $blockage "$layer $x $y"]
  $grid setCapacity [$tech findLayer $layer] $x $y [expr {$capacity - $blocked}]
  $grid setUsage    [$tech findLayer $layer] $x $y [expr {$use - $blocked}]
}
close $dump

# ============================================================================
# Heat map
# ============================================================================
if {[info exists ::env(MAP_LAYER)]} {
  gui::set_heatmap Routing Layer $::env(MAP_LAYER)
}
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
