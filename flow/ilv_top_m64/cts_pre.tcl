# ----------------------------------------------------------------------------
# cts_pre.tcl : M64 clock sinks held off the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. ilv_top_spare cts_pre.tcl]

# ----------------------------------------------------------------------------
# SRAM halves
# ----------------------------------------------------------------------------
# As revision B's SRAMs, the halves are taken off clk_core and hung on the
# built tree by cts_post.tcl, the two halves of a bank on one buffer.
set block [ord::get_db_block]
set halves 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::held_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
  incr halves
}
if { $halves != 16 } {
  utl::error FLW 976 "Expected 16 SRAM halves, found $halves."
}
utl::info FLW 977 "16 SRAM half clock pins held off the tree."
