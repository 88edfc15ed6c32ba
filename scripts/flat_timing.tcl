# ----------------------------------------------------------------------------
# flat_timing.tcl : top and lane netlists timed as one design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Worst and total slack over every endpoint
# ----------------------------------------------------------------------------
set corner $::env(CORNER)
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts "flat $mode $corner $check none"
    continue
  }
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts [format "flat %s %s %s %.1f %.1f %d %d" $mode $corner $check $worst $total $failing [llength $paths]]
}

report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 1 > $::env(REPORT_PREFIX)_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 > $::env(REPORT_PREFIX)_hold.rpt

# ----------------------------------------------------------------------------
# Worst slack through each class of lane pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] boundary_classes.tcl]

# ----------------------------------------------------------------------------
# Hold by path class against a target
# ----------------------------------------------------------------------------
# Only where FLAT_HOLD_TARGET is given, at the corners of FLAT_HOLD_CORNERS
# (FF by default)
if { [info exists ::env(FLAT_HOLD_TARGET)] && $::env(FLAT_HOLD_TARGET) ne "" } {
  set hold_corners FF
  if { [info exists ::env(FLAT_HOLD_CORNERS)] && $::env(FLAT_HOLD_CORNERS) ne "" } {
    set hold_corners $::env(FLAT_HOLD_CORNERS)
  }
  if { $corner in $hold_corners } {
    source [file join [file dirname [info script]] flat_hold_classes.tcl]
  }
}
