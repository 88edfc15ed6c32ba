# ----------------------------------------------------------------------------
# lane_clock_arrival.tcl : lane clock arrival at each lane's registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Early and late arrival after the lane clock's edge at its top port
# ----------------------------------------------------------------------------
# Judged with the mode's derates on, so the early arrival is the one that
# setup at the lane's dm capture sees and the late one the one that hold
# sees. The latest arrival without derates, the insertion delay that the
# clock targets use, is listed beside it and not judged.
set corner $::env(CORNER)
set clock [dict get {F1 clk_hb F2 clk_lb} $mode]
lassign $::env(WINDOW) window_early window_late
set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]

# {early late} of every register clock pin of each lane, in ps
proc lane_arrivals { clock waveform } {
  set arrivals [dict create]
  foreach edge {rise fall} offset $waveform {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set instance [lindex [split [get_full_name $pin] /] 0]
      dict lappend arrivals $instance [list [expr { [get_property $pin arrival_min_$edge] - $offset }] \
                                            [expr { [get_property $pin arrival_max_$edge] - $offset }]]
    }
  }
  return $arrivals
}

set derated [lane_arrivals $clock $waveform]
unset_timing_derate
set nominal [lane_arrivals $clock $waveform]

set failures 0
puts [format "%-5s %-6s %-8s %-7s %9s %9s %9s %19s  %s" mode corner lane clock registers early_ps late_ps \
        insertion_ps verdict]
foreach {instance spef} $::env(PARTITION_SPEF) {
  if { ![dict exists $derated $instance] } {
    puts [format "%-5s %-6s %-8s %-7s %9d %9s %9s %19s  FAIL: no registers" $mode $corner $instance $clock 0 - - -]
    incr failures
    continue
  }
  set arrivals [dict get $derated $instance]
  set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
  set insertion [lmap arrival [dict get $nominal $instance] { lindex $arrival 1 }]
  set insertion [format "%.1f:%.1f" [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion]]
  set verdict pass
  if { $earliest < $window_early || $latest > $window_late } {
    set verdict "FAIL: outside $window_early to $window_late ps"
    incr failures
  }
  puts [format "%-5s %-6s %-8s %-7s %9d %9.1f %9.1f %19s  %s" $mode $corner $instance $clock [llength $arrivals] \
          $earliest $latest $insertion $verdict]
}

if { $failures } {
  puts "FAIL lane clock arrival $mode $corner: $failures lanes outside $window_early to $window_late ps"
  exit 1
}
puts "PASS lane clock arrival $mode $corner: every lane inside $window_early to $window_late ps"
