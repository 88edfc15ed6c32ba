# ----------------------------------------------------------------------------
# meco_picture.tcl : used spares and the change's wires on the top
# ----------------------------------------------------------------------------
# openroad -gui: highlights are drawn only with the GUI running, and only
# instance names label the picture.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ============================================================================
# Used spares and rerouted nets
# ============================================================================
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

set block [ord::get_db_block]
set used {}
set table [open $::env(USED_SPARES)]
foreach line [split [read $table] \n] {
  if { $line ne "" } {
    lappend used [lindex [split $line \t] 0]
  }
}
close $table
foreach name $used {
  gui::highlight_inst $name 0
}
set changed [open $::env(CHANGED_NETS)]
foreach name [split [read $changed] \n] {
  if { $name ne "" } {
    gui::highlight_net $name [expr { [string match meco1_* $name] ? 1 : 2 }]
  }
}
close $changed

# Whole die, then the region of the register file and counters
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -area {150 65 206 108} -resolution [expr { $::env(IMAGE_RESOLUTION) / 4.0 }] $::env(ZOOM_IMAGE_FILE)
exit
