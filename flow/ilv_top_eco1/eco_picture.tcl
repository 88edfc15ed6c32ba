# ----------------------------------------------------------------------------
# eco_picture.tcl : where the ECO's cells landed on the top
# ----------------------------------------------------------------------------
# openroad -gui: highlights are drawn only with the GUI running, and only
# instance names label the picture.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ============================================================================
# Cells, with the ECO's cells and nets highlighted
# ============================================================================
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Counter gates in group 0, clear decode and buffers in 1, ID gates in 2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -glob $name {
    eco1_clear_gate_* { gui::highlight_inst $name 0 }
    eco1_clear_*      { gui::highlight_inst $name 1 }
    eco1_id_*         { gui::highlight_inst $name 2 }
  }
}
foreach net [$block getNets] {
  if { [string match eco1_* [$net getName]] } {
    gui::highlight_net [$net getName] 3
  }
}

# Whole die, then the region of the register file and counters
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)

set x_min 1e9
set y_min 1e9
set x_max 0
set y_max 0
foreach inst [$block getInsts] {
  if { [string match eco1_* [$inst getName]] } {
    set box [$inst getBBox]
    set x_min [expr { min($x_min, [$box xMin] / $dbu) }]
    set y_min [expr { min($y_min, [$box yMin] / $dbu) }]
    set x_max [expr { max($x_max, [$box xMax] / $dbu) }]
    set y_max [expr { max($y_max, [$box yMax] / $dbu) }]
  }
}
gui::set_display_controls "Misc/Instances/names" visible true
save_image -area [list [expr { $x_min - 4 }] [expr { $y_min - 4 }] [expr { $x_max + 4 }] [expr { $y_max + 4 }]] \
  -resolution [expr { $::env(IMAGE_RESOLUTION) / 4.0 }] $::env(ZOOM_IMAGE_FILE)
exit
