# ----------------------------------------------------------------------------
# spare_list.tcl : the list of a database's spare cells
# ----------------------------------------------------------------------------
# One line a spare cell (instance prefix spare_), sorted by name: instance,
# master, lower left x and y in um, orientation, placement status and
# dont_touch. The flow writes it where the spares are made and again after
# every stage that repairs, and any difference stops the flow, since a spare
# must never be sized, moved or removed. Sourced by the spare script, or run
# alone with STAGE_DB and OUTPUT set.

proc write_spare_list { block path } {
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend lines [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d" $name [[$inst getMaster] getName] \
                     [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] \
                     [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  set out [open $path w]
  puts $out "instance\tmaster\tx_um\ty_um\torient\tstatus\tdont_touch"
  foreach line [lsort $lines] {
    puts $out $line
  }
  close $out
  return [llength $lines]
}

if { [info exists ::env(STAGE_DB)] && [info exists ::env(OUTPUT)] && ![info exists ::spare_plan_loaded] } {
  read_db $::env(STAGE_DB)
  set count [write_spare_list [ord::get_db_block] $::env(OUTPUT)]
  puts "spare list: $count spare cells in $::env(STAGE_DB)"
}
