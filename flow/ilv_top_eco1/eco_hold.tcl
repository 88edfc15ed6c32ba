# ----------------------------------------------------------------------------
# eco_hold.tcl : hold of one mode after the ECO, fast corner
# ----------------------------------------------------------------------------

# The fast corner alone, as sign-off times hold
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Hold at the registers that the ECO feeds
# ============================================================================
set endpoints [get_pins -of_objects [get_nets {eco1_clear_d_*_net eco1_id_d0_net eco1_id_d1_net}] \
                 -filter "direction == input && is_hierarchical == 0"]
set endpoints [lsearch -all -inline -not -glob [lmap pin $endpoints { get_full_name $pin }] eco1_*]
if { [llength $endpoints] != 66 } {
  utl::error FLW 870 "[llength $endpoints] ECO endpoints found, 66 expected."
}

set worst_eco 1e9
foreach pin $endpoints {
  set slack [get_property [get_pins $pin] slack_min]
  if { $slack < $worst_eco } {
    set worst_eco $slack
  }
}
report_checks -path_delay min -to [get_pins $endpoints] -format full_clock_expanded
report_worst_slack -min
utl::info FLW 871 [format "Worst hold slack at the ECO's registers %.1f ps." $worst_eco]

# ============================================================================
# Repair, where the ECO's registers miss the margin
# ============================================================================
if { $worst_eco >= $::env(HOLD_SLACK_MARGIN) } {
  utl::info FLW 872 "No hold repair needed."
} else {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose

  set held_cells {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
    }
  }
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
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
  utl::info FLW 873 "[dict size $changed] nets routed again after the hold repair."

  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_worst_slack -min
}

write_db $::env(OUTPUT_DB)
