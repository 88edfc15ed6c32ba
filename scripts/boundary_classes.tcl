# ----------------------------------------------------------------------------
# boundary_classes.tcl : worst slack through each class of lane pins
# ----------------------------------------------------------------------------

set classes {
  scan_in   {scan_in*}
  scan_out  {scan_out*}
  cfg       {cfg_*}
  dm        {dm_*}
  row_in    {row_pop}
  row_out   {row_valid row_first row_data*}
  status    {sts_*}
}

set mode $::env(MODE)
set corner $::env(CORNER)
foreach {class patterns} $classes {
  set pins {}
  foreach lane {0 1 2 3} {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet u_lane$lane/$pattern]]
    }
  }
  if { [llength $pins] == 0 } {
    puts "boundary $mode $corner $class none pins"
    continue
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 \
                 -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts "boundary $mode $corner $class $check none"
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if { [get_property $path slack] < [get_property $worst slack] } {
        set worst $path
      }
    }
    puts [format "boundary %s %s %s %s %.2f %s %s" $mode $corner $class $check \
            [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
  }
}
