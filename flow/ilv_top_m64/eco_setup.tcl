# ----------------------------------------------------------------------------
# eco_setup.tcl : setup repair on the filled route, slow corner
# ----------------------------------------------------------------------------
# Revision B repairs setup to 170 ps inside the detailed route step. On the
# derivative the router took that repair back whole, because it cost hold
# slack, and left the fec outputs at +145.4 ps and one scan_out crossing at
# +5.0 ps at SS. The same repair in a session of its own, on the slow corner
# alone and on each functional mode's constraints, keeps its result, and the
# routed hold repair that follows mends hold at FF in every mode.
set setup_margin_ps 170

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires and constraints
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SETUP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -verbose

# The placement repair, on ideal clocks, sized up some 7,000 cells for dm
# paths that the tree then met. Cells on paths that keep the setup margin
# are sized down again, which took 73 um2 off a trial layout of the
# derivative and kept its setup at SS. In F1 and F2 scan_clk is no clock,
# and the recovery sized its tree down, which moved the lane windows in
# shift past their late ends. Every cell that drives a clock net, and the
# delay cells of the clock branches, are kept as they are.
set clock_cells {}
foreach inst [$block getInsts] {
  set clocked [regexp {^(clkbuf|clkload|lane_clock_delay|cfg_clock_delay|sram_clock_buffer|divider_load_buffer)|test_mux|^u_clock_div} \
                 [$inst getName]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clocked 1
    }
  }
  if { $clocked && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend clock_cells $inst
  }
}
utl::info FLW 998 "[llength $clock_cells] clock network cells kept out of the recovery."
repair_timing -recover_power 100 -setup_margin $setup_margin_ps -verbose
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Routing of the nets that changed
# ----------------------------------------------------------------------------
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 992 "[dict size $changed] nets routed again after the setup repair."

global_route -end_incremental -verbose
detailed_route -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
write_db $::env(OUTPUT_DB)
