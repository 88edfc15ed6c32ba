# ----------------------------------------------------------------------------
# floorplan_picture.tcl : floorplan picture of the placed top
# ----------------------------------------------------------------------------
# openroad -gui: highlights are drawn only with the GUI running. The GUI's
# own labels and rulers do not reach save_image, so only instance names
# label the picture.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ============================================================================
# Cells and macros, named
# ============================================================================
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

# ============================================================================
# Lanes and SRAMs highlighted
# ============================================================================
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    ilv_lane  { gui::highlight_inst [$inst getName] 0 }
    fakeram_* { gui::highlight_inst [$inst getName] 2 }
  }
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
