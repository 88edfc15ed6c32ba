# ----------------------------------------------------------------------------
# flat_load.tcl : top and lane netlists linked as one design
# ----------------------------------------------------------------------------

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Top wires first, then each partition's under its instance
read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(PARTITION_SPEF) {
  read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# The lanes' own mode constraints, at each lane instance
# ----------------------------------------------------------------------------
# The top's constraints cut the unused lane clock at the lane views, a line
# that the Makefile leaves out here. Flat, the lane constraints apply instead:
# the clock mux OR passes one branch, and the FIFO and mux crossings between
# the lane clocks and clk_core are bounded by one clk_core period, untimed
# for hold. A speed grade gives its own period.
set mode $::env(MODE)
set crossing_ps 1000
if { [info exists ::env(LANE_CROSSING_PS)] && $::env(LANE_CROSSING_PS) ne "" } {
  set crossing_ps $::env(LANE_CROSSING_PS)
}
foreach {instance spef} $::env(PARTITION_SPEF) {
  switch $mode {
    F1 { set_disable_timing -from B -to Y [get_cells $instance/u_clock_mux.u_or] }
    F2 { set_disable_timing -from A -to Y [get_cells $instance/u_clock_mux.u_or] }
  }
}
if { $mode ne "shift" } {
  foreach {from to} {clk_hb clk_core  clk_core clk_hb  clk_lb clk_core  clk_core clk_lb
                     clk_hb clk_lb    clk_lb clk_hb} {
    set_max_delay $crossing_ps -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
