# ----------------------------------------------------------------------------
# route_setup.tcl : setup repair on the detailed route
# ----------------------------------------------------------------------------
# Revision B's goal is +150 ps of setup at SS in F1 and F2. The tree stage
# repairs to the flow's 10 ps, and a wider margin there moves the tree's
# cells and with them the lane clock windows, which then cost shift hold
# buffers. So the remaining setup is repaired here, on extracted wires of
# the routed top, where the tree stands as built, and the nets of every
# new, resized or moved cell are routed again.
set setup_margin_ps 170

set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -verbose
detailed_placement
global_connect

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
utl::info FLW 991 "[dict size $changed] nets routed again after the setup repair."

global_route -end_incremental -verbose
detailed_route -droute_end_iter 64 -verbose 1
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
