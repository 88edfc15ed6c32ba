# ----------------------------------------------------------------------------
# report_timing.tcl : timing of a stage, one mode and corner
# ----------------------------------------------------------------------------

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)

# Behind a tree, port delays count from the mean clock arrival
set parasitics $::env(PARASITICS)
if { $parasitics ne "placement" } {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# Worst and total slack by capturing clock
# ----------------------------------------------------------------------------
set mode  $::env(MODE)
set delay $::env(PATH_DELAY)
puts [format "%-6s %-5s %-4s %-12s %9s %10s %9s" mode delay unit clock wns_ps tns_ps failing]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set paths [find_timing_paths -path_group $clock -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    continue
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  puts [format "%-6s %-5s %-4s %-12s %9.1f %10.1f %9d" $mode $delay ps $clock $worst $total $failing]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_FILE)
