# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM halves and divider on the built tree
# ----------------------------------------------------------------------------
# Revision B's placement of the SRAM clocks, with both halves of a bank on
# one branch. The high halves leave the held list, and while revision B's
# hook inserts the low half's clock buffer, the high half joins it as a
# second load, with the buffer placed midway between the two clock pins.
# The lead of 90 ps is then measured at the low half, one pin of the pair.
set block [ord::get_db_block]
set ::sram_pair_buffers {}
set ::held_clock_pins [lmap held $::held_clock_pins {
  if { [string match {u_bank*.u_ram_high} [lindex $held 0]] } { continue }
  set held
}]

rename insert_buffer insert_buffer_single
proc insert_buffer { args } {
  set index [lsearch -exact $args -load_pins]
  set loads [lindex $args [expr { $index + 1 }]]
  if { [llength $loads] != 1 || ![regexp {^(u_bank[0-7])\.u_ram_low/clk$} [lindex $loads 0] -> bank] } {
    return [insert_buffer_single {*}$args]
  }

  set block [ord::get_db_block]
  set low  [[$block findInst $bank.u_ram_low] findITerm clk]
  set high [[$block findInst $bank.u_ram_high] findITerm clk]
  $high connect [$low getNet]
  lassign [$low getAvgXY] found low_x low_y
  lassign [$high getAvgXY] found high_x high_y
  set location [list [ord::dbu_to_microns [expr { ($low_x + $high_x) / 2 }]] \
                     [ord::dbu_to_microns [expr { ($low_y + $high_y) / 2 }]]]
  set args [lreplace $args [expr { $index + 1 }] [expr { $index + 1 }] \
              [list "$bank.u_ram_low/clk" "$bank.u_ram_high/clk"]]
  set args [lreplace $args [expr { [lsearch -exact $args -location] + 1 }] \
              [expr { [lsearch -exact $args -location] + 1 }] $location]
  set buffer [insert_buffer_single {*}$args]
  lappend ::sram_pair_buffers [get_name $buffer]
  return $buffer
}

source [file join [file dirname [info script]] .. ilv_top_spare cts_post.tcl]

rename insert_buffer {}
rename insert_buffer_single insert_buffer

if { [llength $::sram_pair_buffers] != 8 } {
  utl::error FLW 978 "[llength $::sram_pair_buffers] SRAM pair clock buffers, not 8."
}
foreach bank {0 1 2 3 4 5 6 7} {
  set low  [[[$block findInst u_bank$bank.u_ram_low] findITerm clk] getNet]
  set high [[[$block findInst u_bank$bank.u_ram_high] findITerm clk] getNet]
  if { $low ne $high } {
    utl::error FLW 979 "u_bank$bank halves are clocked from different nets."
  }
}
utl::info FLW 980 "Both halves of every bank on one clock buffer."
