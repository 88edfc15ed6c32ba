# ----------------------------------------------------------------------------
# check_clocks.tcl : insertion delay and skew of each clock
# ----------------------------------------------------------------------------

source $::env(TARGETS)
set latency_limit [dict get $targets clock_latency_max_ps]
set skew_limit    [dict get $targets clock_skew_max_ps]

# A level with partitions is timed flat (FLAT_LOAD_TCL), with their netlists
# and parasitics, so that the registers inside them are reached.
if { [info exists ::env(FLAT_LOAD_TCL)] } {
  source $::env(FLAT_LOAD_TCL)
  set partitions [dict keys $::env(PARTITION_SPEF)]
} else {
  foreach library $::env(CORNER_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(STAGE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set partitions {}
}

# The tree's own spread is judged, so the derates of the mode come off
unset_timing_derate

# ----------------------------------------------------------------------------
# Latest arrival of the active edge at each register, after that edge
# ----------------------------------------------------------------------------
# Limits are one figure for every clock, or a dictionary by clock and by
# level (top, or lane for every partition). A clock without registers or
# without a limit there is listed but not judged. Macros and registers that
# divide a clock are clocked early on purpose, so they are listed apart.
proc limit { value clock level } {
  if { [llength $value] == 1 } {
    return $value
  }
  if { [dict exists $value $clock $level] } {
    return [dict get $value $clock $level]
  }
  return {}
}

set dividers {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells -levels 6] {
      if { [get_property $cell is_sequential] } {
        lappend dividers [get_full_name $cell]
      }
    }
  }
}

set mode   $::env(MODE)
set corner $::env(CORNER)
set own    [expr { [info exists ::env(TOP)] ? $::env(TOP) : [[ord::get_db_block] getName] }]
set failures 0
puts [format "%-6s %-5s %-10s %-8s %9s %9s %9s %9s  %s" mode corner clock level registers min_ps max_ps skew_ps verdict]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
  set arrivals [dict create]
  set left_out [dict create]
  foreach {edge property edge_time} [list rise arrival_max_rise [lindex $waveform 0] \
                                        fall arrival_max_fall [lindex $waveform 1]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [$pin instance]
      if { [get_property $cell is_macro] || [get_property $cell is_memory] ||
           [get_full_name $cell] in $dividers } {
        dict lappend left_out $clock [expr { [get_property $pin $property] - $edge_time }]
        continue
      }
      set level $own
      set instance [lindex [split [get_full_name $pin] /] 0]
      if { $instance in $partitions } {
        set level $instance
      }
      dict lappend arrivals $level [expr { [get_property $pin $property] - $edge_time }]
    }
  }
  if { [dict size $arrivals] == 0 } {
    set latency [limit $latency_limit $clock top]
    if { $latency eq {} } {
      puts [format "%-6s %-5s %-10s %-8s %9d %9s %9s %9s  not judged: no registers, no limit" \
              $mode $corner $clock - 0 - - -]
    } else {
      puts [format "%-6s %-5s %-10s %-8s %9d %9s %9s %9s  FAIL: no registers" $mode $corner $clock - 0 - - -]
      incr failures
    }
    continue
  }

  # Each level, then the hierarchy as a whole where there is more than one
  set everything {}
  foreach level [lsort [dict keys $arrivals]] {
    set times [lsort -real [dict get $arrivals $level]]
    lappend everything {*}$times
    set kind [expr { $level eq $own ? "top" : "lane" }]
    set latency [limit $latency_limit $clock $kind]
    set skew    [limit $skew_limit $clock $kind]
    set earliest [lindex $times 0]
    set latest   [lindex $times end]
    set spread   [expr { $latest - $earliest }]
    if { $latency eq {} || $skew eq {} } {
      set verdict "not judged: no limit"
    } elseif { $latest > $latency || $spread > $skew } {
      set verdict "FAIL: limits $latency ps and $skew ps"
      incr failures
    } else {
      set verdict pass
    }
    puts [format "%-6s %-5s %-10s %-8s %9d %9.1f %9.1f %9.1f  %s" \
            $mode $corner $clock $level [llength $times] $earliest $latest $spread $verdict]
  }
  if { [dict exists $left_out $clock] } {
    set times [lsort -real [dict get $left_out $clock]]
    puts [format "%-6s %-5s %-10s %-8s %9d %9.1f %9.1f %9s  not judged: macros and clock dividers" \
            $mode $corner $clock left-out [llength $times] [lindex $times 0] [lindex $times end] -]
  }
  if { [dict size $arrivals] > 1 } {
    set everything [lsort -real $everything]
    set spread [expr { [lindex $everything end] - [lindex $everything 0] }]
    set skew [expr { [dict exists $targets hierarchy_skew_max_ps] ?
                     [limit [dict get $targets hierarchy_skew_max_ps] $clock all] : {} }]
    if { $skew eq {} } {
      set verdict "not judged: no limit"
    } elseif { $spread > $skew } {
      set verdict "FAIL: limit $skew ps"
      incr failures
    } else {
      set verdict pass
    }
    puts [format "%-6s %-5s %-10s %-8s %9d %9.1f %9.1f %9.1f  %s" $mode $corner $clock all \
            [llength $everything] [lindex $everything 0] [lindex $everything end] $spread $verdict]
  }
}
exit [expr { $failures ? 1 : 0 }]
