# ----------------------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -resolution 0.05 $::env(IMAGE_FILE)
