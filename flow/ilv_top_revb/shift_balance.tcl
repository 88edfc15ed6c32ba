# ----------------------------------------------------------------------------
# shift_balance.tcl : lane clock windows at three corners, shift hold
# ----------------------------------------------------------------------------
# The balance of the lane clock branches in shift, judged at SS, TT and FF
# together. A balance judged at FF alone left the routed early end short at
# SS in release 2.1, and again on revision B with the frame pairing repair.
# The lane's windows are FF 25 to 110, TT 30 to 150 and SS 40 to 200 ps, and
# both ends of every lane come earlier from the tree stage to the routed
# top: 7 ps on the layouts of run relock, 15 to 23 ps on those of run
# frame_pairing, and 19 to 35 ps on revision B's first layout of run reenable,
# where floors 6 to 8 ps above the early ends left lane 0 at 20.6 ps at SS
# once routed, after a delay on its own clock pins for a late end 0.2 ps past
# its aim. So each early floor stands 27 ps above the window's early end and
# each late aim 7 ps above its late end, which keeps the routed lanes inside
# the windows over that whole range of drops.
set aims {
  ff { 52.0 117.0 }
  tt { 57.0 157.0 }
  ss { 67.0 207.0 }
}
set delay_cell   BUFx2_ASAP7_75t_R
set most_buffers 6

# ============================================================================
# Session at three corners
# ============================================================================
set tt_files {}
foreach library $::env(SLOW_LIB_FILES) {
  set typical [string map {_SS_ _TT_ _SS. _TT.} $library]
  if { ![file exists $typical] } {
    utl::error FLW 985 "No typical view $typical beside $library."
  }
  lappend tt_files $typical
}
define_corners ss tt ff
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner ss $library }
foreach library $tt_files               { read_liberty -corner tt $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner ff $library }
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Early and late rising scan_clk arrival at a pin at one corner, in ps
proc arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 986 "No rising scan_clk arrival at $pin at $corner."
  }
  return [list $early $late]
}

# Least and most by which clk_core follows a lane's lane-clock pins, and
# the distance between its two branches, at one corner
proc one_lane { lane corner } {
  lassign [arrival $lane/clk_core $corner] core_early core_late
  lassign [arrival $lane/clk_hb $corner] hb_early hb_late
  lassign [arrival $lane/clk_lb $corner] lb_early lb_late
  return [list [expr { $core_early - max($hb_late, $lb_late) }] \
               [expr { $core_late - min($hb_early, $lb_early) }] \
               [expr { max($hb_late - $lb_early, $lb_late - $hb_early) }]]
}

# Over the four lanes at one corner
proc lane_figures { corner } {
  set least {}
  set most {}
  set branch {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    lassign [one_lane $lane $corner] lane_least lane_most lane_branch
    lappend least $lane_least
    lappend most $lane_most
    lappend branch $lane_branch
  }
  return [list [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$most] [tcl::mathfunc::max {*}$branch]]
}

proc report_lanes { label } {
  foreach corner {ss tt ff} {
    lassign [lane_figures $corner] least most branch
    utl::info FLW 982 [format "Lanes %s at %s: clk_core %.1f to %.1f ps after the lane clocks, branches up to %.1f ps apart." \
                         $label [string toupper $corner] $least $most $branch]
  }
}

# Whether a lane is past a late aim or under a floor at any corner
proc lane_past { lane } {
  set early 0
  set late 0
  foreach {corner aim} $::aims {
    lassign [one_lane $lane $corner] least most
    if { $least < [lindex $aim 0] } { set early 1 }
    if { $most > [lindex $aim 1] } { set late 1 }
  }
  return [list $early $late]
}

proc floors_kept { steps } {
  foreach {corner aim} $::aims {
    if { [lindex [lane_figures $corner] 0] - [dict get $steps $corner] < [lindex $aim 0] } {
      return 0
    }
  }
  return 1
}

proc delay_pin { pin cell } {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr { $slash - 1 }]]]
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name lane_clock_delay -net_name lane_clock_delay_net]
  return [get_name $buffer]
}

# ============================================================================
# Lane windows
# ============================================================================
# While every lane is past a late aim, the whole tree is late: delay goes on
# the scan_clk input of the clk_hb and clk_lb test muxes, one buffer on both
# at a time, unless a step as large as the last would take a corner under
# its floor.
report_lanes before
set added 0
set steps {ss 22.0 tt 15.0 ff 11.0}
for { set round 0 } { $round < $most_buffers } { incr round } {
  set late_lanes [llength [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    if { ![lindex [lane_past $lane] 1] } { continue }
    set lane
  }]]
  if { $late_lanes < 4 || ![floors_kept $steps] } {
    break
  }
  set before [dict create]
  foreach corner {ss tt ff} {
    dict set before $corner [lindex [lane_figures $corner] 1]
  }
  foreach mux {u_hb_test_mux.u_mux u_lb_test_mux.u_mux} {
    delay_pin $mux/B1 $delay_cell
    incr added
  }
  estimate_parasitics -placement
  foreach corner {ss tt ff} {
    dict set steps $corner [expr { max(1.0, [dict get $before $corner] - [lindex [lane_figures $corner] 1]) }]
  }
  report_lanes [format "with %d buffers" $added]
}

# A lane still past a late aim gets a buffer on both of its own lane-clock
# pins, and a lane under a floor one on its clk_core pin. The lane's clock
# pins are a heavy load, on which a BUFx2 took 18.5, 26 and 40 ps at FF, TT
# and SS against 11.1, 14.9 and 21.7 ps on the test mux input, so the
# strongest buffer is tried first, and the first that keeps the lane within
# its aims at every corner stays. The clk_core buffer also delays the lane's
# clk_core in F1 and F2, where its paths to and from the top keep over
# 100 ps of hold and setup slack.
set lane_delay_cells {BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
proc lane_text { lane } {
  set text {}
  foreach corner {ss tt ff} {
    lassign [one_lane $lane $corner] least most
    lappend text [format "%s %.1f to %.1f" [string toupper $corner] $least $most]
  }
  return [join $text ", "]
}

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lassign [lane_past $lane] early late
  if { $late && !$early } {
    set pins {clk_hb clk_lb}
  } elseif { $early && !$late } {
    set pins {clk_core}
  } else {
    continue
  }
  set kept {}
  foreach cell $lane_delay_cells {
    set buffers [lmap pin $pins { delay_pin $lane/$pin $cell }]
    estimate_parasitics -placement
    set result [lane_past $lane]
    utl::info FLW 990 "$lane with $cell on [join $pins {, }]: [lane_text $lane] ps."
    if { $result eq {0 0} } {
      set kept $cell
      break
    }
    remove_buffers {*}$buffers
    estimate_parasitics -placement
  }
  if { $kept eq {} } {
    utl::warn FLW 989 "$lane: no delay on [join $pins {, }] keeps it within its aims at every corner."
    continue
  }
  incr added [llength $pins]
  utl::info FLW 984 "$lane: $kept on [join $pins {, }], [lane_text $lane] ps."
}
utl::info FLW 983 "$added delay buffers on the lane clock branches."
detailed_placement

# ============================================================================
# Register file clock in shift
# ============================================================================
# The delay that brings clk_core into the windows also moves the lane clock
# registers, which take the lanes' configuration, later against the register
# file that launches it on scan_clk through its own test mux. As on the
# grade's top, delay goes on that mux's scan_clk input, which the functional
# clocks never pass, one buffer at a time while a lane configuration input
# misses hold at any corner.
set cfg_delay_most 6
proc lane_cfg_misses { } {
  return [llength [find_timing_paths -path_delay min -to [get_pins u_lane*/cfg_*] \
                     -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0]]
}

set cfg_delay_added 0
while { $cfg_delay_added < $cfg_delay_most && [lane_cfg_misses] > 0 } {
  set iterm [[$block findInst u_cfg_test_mux.u_mux] findITerm B1]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -load_pins [list u_cfg_test_mux.u_mux/B1] -buffer_cell $delay_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay_net
  incr cfg_delay_added
  estimate_parasitics -placement
}
utl::info FLW 988 "$cfg_delay_added delay buffers on the register file's scan_clk input, [lane_cfg_misses] lane configuration inputs still under 0."
detailed_placement

# ============================================================================
# Shift hold
# ============================================================================
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_lanes final
foreach {corner aim} $aims {
  lassign [lane_figures $corner] least most
  if { $least < [lindex $aim 0] || $most > [lindex $aim 1] } {
    utl::warn FLW 987 [format "Lanes at %s: clk_core %.1f to %.1f ps after the lane clocks, aims %.1f to %.1f ps." \
                         [string toupper $corner] $least $most {*}$aim]
  }
}
report_worst_slack -min
write_db $::env(OUTPUT_DB)
