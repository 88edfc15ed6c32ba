# ----------------------------------------------------------------------------
# cts_post_spare.tcl : small clock trees, constraints again, repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set buffer_cell [lindex $::env(CTS_BUF_LIST) end]

# ----------------------------------------------------------------------------
# Trees of small clocks
# ----------------------------------------------------------------------------
# The tree builder can leave a clock of ten registers or fewer on its port or
# gate with no tree. Such a net, with no buffer among its loads, gets one of
# the tree's cells ahead of all its loads.
# Spare flops have their clock pin tied low and are no sink.
set clock_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] ||
       [string match spare_* [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] && [$iterm getNet] ne "NULL" } {
      dict lappend clock_sinks [[$iterm getNet] getName] [$inst getName]
    }
  }
}

dict for {name registers} $clock_sinks {
  set net [$block findNet $name]
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
  }
  if { $buffered || [llength $registers] > 10 } {
    continue
  }
  insert_buffer -net $name -buffer_cell $buffer_cell \
    -buffer_name clock_leaf_buffer -net_name clock_leaf_net
  utl::info FLW 831 "Clock net $name of [llength $registers] registers got a buffer."
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(ILV_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
