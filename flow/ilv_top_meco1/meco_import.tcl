# ----------------------------------------------------------------------------
# meco_import.tcl : the spliced DEF as the change's database
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)

# DEF carries no dont_touch, so the free spares, their ties and the tie nets
# take it again from the base's spare list
set block [ord::get_db_block]
set used {}
set table [open $::env(USED_SPARES)]
foreach line [split [read $table] \n] {
  if { $line ne "" } {
    lappend used [lindex [split $line \t] 0]
  }
}
close $table
set kept 0
set table [open $::env(BASE_SPARES)]
foreach line [lrange [split [read $table] \n] 1 end] {
  lassign [split $line \t] name master x y orient status dont_touch
  if { $line eq "" || $dont_touch ne "1" || [lsearch -exact $used $name] >= 0 } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 910 "Spare $name of the base is missing."
  }
  $inst setDoNotTouch 1
  incr kept
  if { [string match spare_*_tie* $name] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
close $table
utl::info FLW 911 "$kept free spares and ties kept dont_touch."
write_db $::env(OUTPUT_DB)
