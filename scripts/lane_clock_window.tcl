# ----------------------------------------------------------------------------
# lane_clock_window.tcl : scan_clk at each lane's clock pins in shift
# ----------------------------------------------------------------------------
# In shift the top's test muxes put scan_clk on every lane clock pin, but
# clk_core reaches each lane through the top's clk_core tree and clk_hb and
# clk_lb through the lane clock trees. The lane's shift constraints allow a
# stated window for how much later clk_core arrives. This session reads one
# corner of the routed top and prints, for each lane, the early and late
# rising arrival at clk_core, clk_hb and clk_lb, and the least and the most
# by which clk_core follows either lane-clock pin (early against late and
# late against early). With WINDOW given as "EARLY LATE" in ps, a lane
# outside it fails. The clock mux's two branches see the clk_hb and clk_lb
# pins, and BRANCH_WINDOW, where given, bounds how far apart either way the
# two arrive (late against early).
#
# Environment: CORNER_LIB_FILES, STAGE_DB, SPEF, MODE_SDC, CORNER, WINDOW
# and BRANCH_WINDOW (optional), EXTRA_TCL (optional, sourced once the
# parasitics are read). With PARASITICS=placement the wires are estimated
# from placement with the platform's layer values (PLATFORM_DIR) and clock
# wires at those of CLOCK_WIRE_LAYER (optional), as the flow does at the
# tree stage, and SPEF is not read. CHECK_NAME (optional) names the check
# in its result lines.

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set parasitics extracted
if { [info exists ::env(PARASITICS)] && $::env(PARASITICS) ne "" } {
  set parasitics $::env(PARASITICS)
}
switch $parasitics {
  extracted {
    read_spef $::env(SPEF)
  }
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if { [info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne "" } {
      set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    }
    estimate_parasitics -placement
  }
  default {
    puts "FAIL lane clock window: PARASITICS '$parasitics' is neither extracted nor placement"
    exit 1
  }
}
if { [info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne "" } {
  source $::env(EXTRA_TCL)
}

# Early and late rising scan_clk arrival at a pin, in ps
proc arrival { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if { ![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    puts "FAIL lane clock window: no rising scan_clk arrival at $pin"
    exit 1
  }
  return [list $early $late]
}

set window {}
if { [info exists ::env(WINDOW)] && $::env(WINDOW) ne "" } {
  set window $::env(WINDOW)
  if { [llength $window] != 2 } {
    puts "FAIL lane clock window: WINDOW '$window' is not an early and a late end"
    exit 1
  }
}
lassign $window window_early window_late
set branch_window {}
if { [info exists ::env(BRANCH_WINDOW)] && $::env(BRANCH_WINDOW) ne "" } {
  set branch_window $::env(BRANCH_WINDOW)
}

set corner $::env(CORNER)
set check_name "lane clock window"
if { [info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne "" } {
  set check_name $::env(CHECK_NAME)
}
set failures 0
set lanes 0
set least {}
set most {}
set branches {}
puts [format "%-7s %-6s %17s %17s %17s %9s %9s %9s" lane corner clk_core_ps clk_hb_ps clk_lb_ps least_ps most_ps branch_ps]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  if { [[ord::get_db_block] findInst $lane] eq "NULL" } {
    puts "FAIL lane clock window: no instance $lane"
    exit 1
  }
  incr lanes
  lassign [arrival $lane/clk_core] core_early core_late
  set lane_least {}
  set lane_most {}
  set cells {}
  foreach pin {clk_hb clk_lb} {
    lassign [arrival $lane/$pin] early late
    set $pin [list $early $late]
    lappend cells [format "%8.1f:%-8.1f" $early $late]
    lappend lane_least [expr { $core_early - $late }]
    lappend lane_most [expr { $core_late - $early }]
  }
  set branch [expr { max([lindex $clk_hb 1] - [lindex $clk_lb 0], [lindex $clk_lb 1] - [lindex $clk_hb 0]) }]
  lappend branches $branch
  set lane_least [tcl::mathfunc::min {*}$lane_least]
  set lane_most [tcl::mathfunc::max {*}$lane_most]
  lappend least $lane_least
  lappend most $lane_most
  set verdict ""
  if { $window ne {} && ($lane_least < $window_early || $lane_most > $window_late) } {
    set verdict "  outside $window_early to $window_late ps"
    incr failures
  }
  if { $branch_window ne {} && $branch > $branch_window } {
    append verdict "  branches over $branch_window ps apart"
    incr failures
  }
  puts [format "%-7s %-6s %8.1f:%-8.1f %s %s %9.1f %9.1f %9.1f%s" $lane $corner $core_early $core_late \
          [lindex $cells 0] [lindex $cells 1] $lane_least $lane_most $branch $verdict]
}
if { $lanes != 4 } {
  puts "FAIL lane clock window: $lanes lanes"
  exit 1
}
set range [format "clk_core %.1f to %.1f ps after the lane clock pins, clk_hb and clk_lb up to %.1f ps apart" \
             [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$most] [tcl::mathfunc::max {*}$branches]]
if { $window eq {} } {
  puts "INFO $check_name $corner: $range"
} elseif { $failures } {
  puts "FAIL $check_name $corner: $failures lanes outside $window_early to $window_late ps or branches over $branch_window ps, $range"
  exit 1
} else {
  puts "PASS $check_name $corner: $range, window $window_early to $window_late ps, branches $branch_window ps"
}
