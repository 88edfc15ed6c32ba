# ----------------------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Microns per pixel
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.05 }]
save_image -resolution $resolution $::env(IMAGE_FILE)
