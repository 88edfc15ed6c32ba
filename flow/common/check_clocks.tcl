# ----------------------------------------------------------------------------
# check_clocks.tcl : insertion delay and skew of each clock
# ----------------------------------------------------------------------------

source $::env(TARGETS)
set latency_limit [dict get $targets clock_latency_max_ps]
set skew_limit    [dict get $targets clock_skew_max_ps]

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The tree's own spread is judged, so the derates of the mode come off
unset_timing_derate

# ----------------------------------------------------------------------------
# Latest arrival of the active edge at each register, after that edge
# ----------------------------------------------------------------------------
set mode   $::env(MODE)
set corner $::env(CORNER)
set failures 0
puts [format "%-6s %-5s %-10s %9s %9s %9s %9s  %s" mode corner clock registers min_ps max_ps skew_ps verdict]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
  set arrivals {}
  foreach {edge property edge_time} [list rise arrival_max_rise [lindex $waveform 0] \
                                        fall arrival_max_fall [lindex $waveform 1]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      lappend arrivals [expr { [get_property $pin $property] - $edge_time }]
    }
  }
  if { [llength $arrivals] == 0 } {
    puts [format "%-6s %-5s %-10s %9d %9s %9s %9s  FAIL: no registers" $mode $corner $clock 0 - - -]
    incr failures
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  set skew     [expr { $latest - $earliest }]
  set verdict  pass
  if { $latest > $latency_limit || $skew > $skew_limit } {
    set verdict "FAIL: limits $latency_limit ps and $skew_limit ps"
    incr failures
  }
  puts [format "%-6s %-5s %-10s %9d %9.1f %9.1f %9.1f  %s" \
          $mode $corner $clock [llength $arrivals] $earliest $latest $skew $verdict]
}
exit [expr { $failures ? 1 : 0 }]
