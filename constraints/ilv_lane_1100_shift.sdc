# ----------------------------------------------------------------------------
# ilv_lane_1100_shift.sdc : lane, grade 1100, sign-off mode shift
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The top's test muxes put scan_clk on all three lane clock pins
create_clock -name scan_clk -period 10000 [get_ports {clk_hb clk_lb clk_core}]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Scan clock at every root, reset synchronizers held released
set_case_analysis 1 [get_ports test_mode]

# Scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan ports, scan_clk
# ============================================================================

set scan_clock [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clock -min    0 [get_ports scan_in*]
set_input_delay  {*}$scan_clock -max 4000 [get_ports scan_in*]
set_output_delay {*}$scan_clock -min    0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# scan_en deselects every functional D input and holds every clock gate open,
# so these ports only need a bound in shift. The input delay gives it a start.
set_input_delay -clock scan_clk 0 [get_ports {dm_* cfg_* row_pop}]
set_max_delay 909.1 -ignore_clock_latency -from [get_ports {dm_* cfg_* row_pop}]
# Not sampled in shift, so no hold check
set_false_path -hold -from [get_ports {dm_* cfg_* row_pop}]

# The top's flops that take these outputs shift too, with their D inputs
# deselected, so the outputs only need a bound. The output delay gives it an
# end.
set_output_delay -clock scan_clk 0 [get_ports {row_valid row_first row_data[*] sts_*}]
set_max_delay 909.1 -ignore_clock_latency -to [get_ports {row_valid row_first row_data[*] sts_*}]
# Not sampled in shift, so no hold check
set_false_path -hold -to [get_ports {row_valid row_first row_data[*] sts_*}]

# ============================================================================
# Resets
# ============================================================================

# Raw resets reach only the reset synchronizers, whose outputs test_mode holds
# released. The input delay only gives the bound a start.
set_input_delay -clock scan_clk 0 [get_ports {lane_rst_n core_rst_n}]
set_max_delay 909.1 -ignore_clock_latency -from [get_ports {lane_rst_n core_rst_n}]
# Asynchronous inputs, so no hold check
set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}]

# ============================================================================
# Lane trees against the clk_core tree
# ============================================================================

# Registers clocked from the given ports, traced through the clock tree cells
proc clock_sinks {ports} {
  set register_clocks {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }

  set sinks {}
  set seen {}
  set nets [get_nets $ports]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set drives_clock [expr {1 in [lmap out $outputs { sta::is_clock $out }]}]
        if {[dict exists $register_clocks [get_full_name $pin]] && !$drives_clock} {
          lappend sinks $cell
          continue
        }
        foreach out $outputs {
          lappend next {*}[get_nets -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# In shift the top drives clk_core and clk_hb/clk_lb from different trees,
# and this mode clocks all three pins at once. The top keeps scan_clk at
# each lane's clk_core pin a stated window after its clk_hb and clk_lb pins,
# early and late end in ps at each corner, which the top's own clock check
# holds (the specification's change provisions give the sizes). The top's
# trees scale with the corner, so the window is taken from the corner of the
# cell libraries loaded, and a session with several corners takes the widest.
# Hold from a lane-clock register to a clk_core register keeps the late end
# in hand, and hold the other way gets the early end as credit.
set shift_windows {FF {25 110} TT {30 150} SS {40 200}}

proc shift_window { windows } {
  set early {}
  set late {}
  foreach library [get_libs *] {
    if { [regexp {_(SS|TT|FF)_} [get_name $library] -> corner] } {
      lappend early [lindex [dict get $windows $corner] 0]
      lappend late  [lindex [dict get $windows $corner] 1]
    }
  }
  if { [llength $early] == 0 } {
    error "ilv_lane_1100_shift.sdc: no SS, TT or FF cell library is loaded, so the shift window is unknown"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

lassign [shift_window $shift_windows] shift_window_early shift_window_late
set lane_registers [clock_sinks {clk_hb clk_lb}]
set core_registers [clock_sinks clk_core]
# Lane-clock to clk_core registers: clk_core may arrive the late end after
set_min_delay $shift_window_late -from $lane_registers -to $core_registers
# clk_core to lane-clock registers: clk_core arrives at least the early end after
set_min_delay [expr { -$shift_window_early }] -from $core_registers -to $lane_registers

# The clock mux's select synchronizers of each branch sit on that branch's
# own clock pin, ahead of the mux, and the top's clk_hb and clk_lb trees
# reach the two pins up to a stated window apart, either way round, at each
# corner. Hold between the two branches keeps the window in hand.
set shift_branch_windows {FF {0 30} TT {0 38} SS {0 50}}
lassign [shift_window $shift_branch_windows] unused shift_branch_window
proc branch_only { ports other_ports } {
  set other [dict create]
  foreach register [clock_sinks $other_ports] {
    dict set other [get_full_name $register] 1
  }
  set only {}
  foreach register [clock_sinks $ports] {
    if { ![dict exists $other [get_full_name $register]] } {
      lappend only $register
    }
  }
  if { [llength $only] == 0 } {
    error "ilv_lane_1100_shift.sdc: no register clocked from $ports alone"
  }
  return $only
}
set hb_branch [branch_only clk_hb clk_lb]
set lb_branch [branch_only clk_lb clk_hb]
# clk_hb branch to clk_lb branch: clk_lb may arrive the window after
set_min_delay $shift_branch_window -from $hb_branch -to $lb_branch
# clk_lb branch to clk_hb branch: clk_hb may arrive the window after
set_min_delay $shift_branch_window -from $lb_branch -to $hb_branch
