# ----------------------------------------------------------------------------
# eco_hold.tcl : hold repair on a routed level, extracted wires
# ----------------------------------------------------------------------------

# The fast corner alone, as sign-off times hold. With the slow corner also
# loaded, the port budgets took another reference register, and one scan
# input that this session read 11.9 ps long missed hold by 0.1 ps there.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires and constraints
# ----------------------------------------------------------------------------
# Hold is settled here, on extracted wires, where the earlier steps left it
# to. The constraints are read once the wires are extracted, as sign-off
# reads them after its parasitics, so that the port budgets count from the
# reference arrival on those wires. Read before the extraction, the routed
# version 2 top's worst shift hold came out at +8.8 ps, against +5.1 ps read
# after it and +2.6 ps on sign-off's own parasitics (sign-off: +2.3 ps).
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Only ends under the margin are repaired. Left to itself the repair also
# pads every narrow end against coupling, which no limit asks for, and
# that took 565 buffers where no end missed.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Routing of the nets that changed
# ----------------------------------------------------------------------------
# Every net of a new, resized or moved cell loses its wires and is routed
# again, globally and then in detail.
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
utl::info FLW 851 "[dict size $changed] nets routed again after the hold repair."

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -min
write_db $::env(OUTPUT_DB)
