# ----------------------------------------------------------------------------
# shift_balance.tcl : lane windows, clk_cfg scan delay, shift repair
# ----------------------------------------------------------------------------
# The spare lane's shift hold rests on clk_core reaching each lane 25 to 110
# ps after its clk_hb and clk_lb pins at the fast corner, and on the two
# lane-clock pins arriving within 30 ps of each other. Here, on the tree
# stage's wires, every lane is brought to at most 97 ps, by delay on
# scan_clk ahead of the lane clock test muxes and on a lane's own lane-clock
# pins, and the shift hold repair then runs as in revision A. The tree
# stage's estimates put clk_core 13 to 17 ps later against the lane clocks
# than the routed top of revision A showed, so the early end is kept at
# 42 ps here to stay clear of 25 ps once routed.
set late_target_ps   97.0
set early_floor_ps   42.0
set delay_cell       BUFx2_ASAP7_75t_R
set most_buffers     6
set lane_step_ps     16.0

foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Early and late rising scan_clk arrival at a pin, in ps
proc arrival { pin } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if { ![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 981 "No rising scan_clk arrival at $pin."
  }
  return [list $early $late]
}

# Over the four lanes, the most and the least by which clk_core follows the
# lane-clock pins, and the largest distance between the two branches
proc lane_figures { } {
  set most {}
  set least {}
  set branch {}
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    lassign [arrival $lane/clk_core] core_early core_late
    lassign [arrival $lane/clk_hb] hb_early hb_late
    lassign [arrival $lane/clk_lb] lb_early lb_late
    lappend most   [expr { $core_late - min($hb_early, $lb_early) }]
    lappend least  [expr { $core_early - max($hb_late, $lb_late) }]
    lappend branch [expr { max($hb_late - $lb_early, $lb_late - $hb_early) }]
  }
  return [list [tcl::mathfunc::max {*}$most] [tcl::mathfunc::min {*}$least] [tcl::mathfunc::max {*}$branch]]
}

proc one_lane { lane } {
  lassign [arrival $lane/clk_core] core_early core_late
  lassign [arrival $lane/clk_hb] hb_early hb_late
  lassign [arrival $lane/clk_lb] lb_early lb_late
  return [list [expr { $core_late - min($hb_early, $lb_early) }] [expr { $core_early - max($hb_late, $lb_late) }]]
}

proc report_lanes { label } {
  lassign [lane_figures] most least branch
  utl::info FLW 982 [format "Lanes %s: clk_core %.1f to %.1f ps after the lane clocks, branches up to %.1f ps apart." \
                       $label $least $most $branch]
}

# ----------------------------------------------------------------------------
# Lane windows
# ----------------------------------------------------------------------------
# In shift the clk_hb and clk_lb test muxes pass scan_clk to the lane clock
# trees. Delay goes on each mux's scan_clk input, which the functional
# clocks never pass, one buffer at a time on both, while clk_core trails by
# more than the target, unless a step as large as the last would take it
# under the early floor.
set block [ord::get_db_block]
proc scan_input { mux } {
  set iterm [[[ord::get_db_block] findInst $mux] findITerm B1]
  lassign [$iterm getAvgXY] found x y
  return [list "$mux/B1" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

report_lanes before
set added 0
set step 12.0
for { set round 0 } { $round < $most_buffers } { incr round } {
  lassign [lane_figures] most least
  if { $most <= $late_target_ps || $least - $step < $early_floor_ps } {
    break
  }
  foreach mux {u_hb_test_mux.u_mux u_lb_test_mux.u_mux} {
    lassign [scan_input $mux] pin x y
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell -location [list $x $y] \
      -buffer_name lane_clock_delay -net_name lane_clock_delay_net
    incr added
  }
  estimate_parasitics -placement
  set step [expr { max(1.0, $most - [lindex [lane_figures] 0]) }]
  report_lanes [format "with %d buffers" $added]
}

# A lane still past the target gets one more buffer on both of its own
# lane-clock pins where its early end allows, and a lane under the early
# floor one on its clk_core pin where its late end allows. The clk_core
# buffer also delays the lane's clk_core in F1 and F2, where its paths to
# and from the top keep over 100 ps of hold and setup slack.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  lassign [one_lane $lane] most least
  set pins {}
  if { $most > $late_target_ps && $least - $lane_step_ps >= $early_floor_ps } {
    set pins {clk_hb clk_lb}
  } elseif { $least < $early_floor_ps && $most + $lane_step_ps <= $late_target_ps } {
    set pins {clk_core}
  }
  if { [llength $pins] } {
    foreach pin $pins {
      lassign [[[$block findInst $lane] findITerm $pin] getAvgXY] found x y
      insert_buffer -load_pins [list $lane/$pin] -buffer_cell $delay_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name lane_clock_delay -net_name lane_clock_delay_net
      incr added
    }
    estimate_parasitics -placement
    lassign [one_lane $lane] most least
    utl::info FLW 984 [format "%s: clk_core %.1f to %.1f ps after its lane clocks with its own delay." $lane $least $most]
  }
}
utl::info FLW 983 "$added delay buffers on the lane clock branches."
detailed_placement

# ----------------------------------------------------------------------------
# Register file clock in shift
# ----------------------------------------------------------------------------
# The lanes take their configuration on lane clock registers that hold about
# 100 ps after the lane clock pins, and in shift the register file launches
# it on scan_clk through its own test mux, well ahead of the lane trees. On
# the grade's tree that race missed by up to 44 ps on some 290 lane inputs,
# so delay goes on the mux's scan_clk input, which the functional clocks
# never pass, one buffer at a time while a lane configuration input misses.
# The AXI ports count from the mean scan_clk arrival and lose nothing.
set cfg_delay_most 6
proc lane_cfg_misses { } {
  set misses 0
  foreach path [find_timing_paths -path_delay min -to [get_pins u_lane*/cfg_*] \
                  -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    incr misses
  }
  return $misses
}

set cfg_delay_added 0
while { $cfg_delay_added < $cfg_delay_most && [lane_cfg_misses] > 0 } {
  lassign [scan_input u_cfg_test_mux.u_mux] pin x y
  insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell -location [list $x $y] \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay_net
  incr cfg_delay_added
  estimate_parasitics -placement
}
utl::info FLW 985 "$cfg_delay_added delay buffers on the register file's scan_clk input, [lane_cfg_misses] lane configuration inputs still under 0."
detailed_placement

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_lanes final
report_worst_slack -min
write_db $::env(OUTPUT_DB)
