# ----------------------------------------------------------------------------
# meco_import.tcl : the spliced DEF as the change's database
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(OUTPUT_DB)
