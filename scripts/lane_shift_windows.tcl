# ----------------------------------------------------------------------------
# lane_shift_windows.tcl : lane hold margin at each shift window end
# ----------------------------------------------------------------------------

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Register groups and window ends of the shift constraints
# ----------------------------------------------------------------------------
# The groups are the ones that the constraints bound, read back from them,
# so the slack below is the hold slack with each window end applied.
set corner $::env(CORNER)
foreach name {lane_registers core_registers hb_branch lb_branch
              shift_window_early shift_window_late shift_branch_window} {
  if { ![info exists ::$name] || [llength [set ::$name]] == 0 } {
    puts "FAIL lane shift windows $corner: $::env(MODE_SDC) sets no $name"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Worst hold path of each class
# ----------------------------------------------------------------------------
set classes [list \
  lane_to_core "late end"  $shift_window_late   $lane_registers $core_registers \
  core_to_lane "early end" $shift_window_early  $core_registers $lane_registers \
  hb_to_lb     "branch"    $shift_branch_window $hb_branch      $lb_branch \
  lb_to_hb     "branch"    $shift_branch_window $lb_branch      $hb_branch]

set failures 0
puts [format "%-6s %-13s %-10s %9s %9s %10s  %-44s %s" corner class window window_ps endpoints slack_ps \
        startpoint endpoint]
foreach {class end window from to} $classes {
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts [format "%-6s %-13s %-10s %9.1f %9d %10s  FAIL: no timed path" $corner $class $end $window 0 -]
    incr failures
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if { [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  puts [format "%-6s %-13s %-10s %9.1f %9d %10.1f  %-44s %s" $corner $class $end $window [llength $paths] $slack \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if { $slack < 0 } {
    incr failures
  }
  report_checks -path_delay min -from $from -to $to -digits 1 >> $::env(REPORT)
}

if { $failures } {
  puts "FAIL lane shift windows $corner: $failures classes below 0 ps or without a path"
  exit 1
}
puts "PASS lane shift windows $corner: every class at or above 0 ps"
