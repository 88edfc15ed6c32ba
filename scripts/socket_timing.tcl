# ----------------------------------------------------------------------------
# socket_timing.tcl : flat slack under another set of lane constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------------
# Lane constraints of LANE_SDC at each lane instance
# ----------------------------------------------------------------------------
# Only the lines that flat timing keeps from a lane's own constraints are
# taken: the clock mux leg cut by mode, at every instance, and the bounds on
# the crossings between lane clocks and clk_core, which name top clocks and
# replace those of the same clocks above. Every other lane line is a port
# budget, which the top's own netlist replaces.
set disables 0
set crossings 0
if { $mode ne "shift" } {
  set lane_sdc [open $::env(LANE_SDC)]
  foreach line [split [read $lane_sdc] \n] {
    if { [regexp {^set_disable_timing (-from \w+ -to \w+) \[get_cells ([\w.]+)\]$} $line -> arcs cell] } {
      foreach {instance spef} $::env(PARTITION_SPEF) {
        set_disable_timing {*}$arcs [get_cells $instance/$cell]
      }
      incr disables
    } elseif { [regexp {^set_(max_delay [0-9.]+ -ignore_clock_latency|false_path -hold) -from \[get_clocks \w+\] -to \[get_clocks \w+\]$} $line] } {
      eval $line
      puts "lane constraint: $line"
      incr crossings
    }
  }
  close $lane_sdc
  if { $disables != 1 || $crossings == 0 } {
    puts "FAIL socket $mode: $::env(LANE_SDC) gives $disables clock mux cuts and $crossings crossing lines"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Worst and total slack over every endpoint
# ----------------------------------------------------------------------------
set corner $::env(CORNER)
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts "FAIL socket $mode $corner $check: no timed endpoint"
    exit 1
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
  puts [format "socket %s %s %s %.1f %.1f %d %d" $mode $corner $check $worst $total $failing [llength $paths]]
}

report_checks -path_delay max -sort_by_slack -group_path_count 3 -digits 1 > $::env(REPORT_PREFIX)_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 3 -digits 1 > $::env(REPORT_PREFIX)_hold.rpt
