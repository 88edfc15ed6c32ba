# ----------------------------------------------------------------------------
# spare_picture.tcl : the spare clusters on a level's die
# ----------------------------------------------------------------------------
# openroad -gui: highlights are drawn only with the GUI running.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# ============================================================================
# Macros and cells, the spares highlighted
# ============================================================================
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Grid clusters in group 0, the pool in 1, tie cells in 2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -regexp $name {
    {^spare_[^_]+_tie}  { gui::highlight_inst $name 2 }
    {^spare_p[0-9]+_}   { gui::highlight_inst $name 1 }
    {^spare_}           { gui::highlight_inst $name 0 }
  }
}

set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / $dbu }] [expr { [$die yMax] / $dbu }]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
