# ----------------------------------------------------------------------------
# export_netlist.tcl : a stage's netlist for the equivalence check
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# The RTL ties the scan outputs low, and the check compares the function
# with scan shift held off, so these ports leave the copy.
foreach bterm [$block getBTerms] {
  foreach port $::env(SCAN_OUTPUTS) {
    if { [regexp "^$port\(\\\[\[0-9\]+\\\]\)?\$" [$bterm getName]] } {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Lock-up latches feed only scan inputs: in the copy the next flop's SI is
# joined to the latch input, so that no register lacks a partner in the RTL.
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set latch_input  [[$inst findITerm D] getNet]
  set latch_output [[$inst findITerm Q] getNet]
  foreach iterm [$latch_output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm connect $latch_input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $latch_output
}

write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_FILE)
