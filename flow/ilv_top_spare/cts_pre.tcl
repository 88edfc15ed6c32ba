# ----------------------------------------------------------------------------
# cts_pre.tcl : top clock sinks held off the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common cts_pre.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins and the divider
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own and
# balance the divider with the registers. Both are taken off clk_core here
# and hung on chosen nets of the built tree by cts_post.tcl.
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x128" } {
    set pin [$inst findITerm clk]
  } elseif { [string match {u_clock_div.clk_half*} [$inst getName]] } {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  lappend ::held_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 841 "[llength $::held_clock_pins] clock pins held off the tree."

# ----------------------------------------------------------------------------
# Divider beside the clk_core test mux
# ----------------------------------------------------------------------------
# Placement leaves the divider by the east edge, the clk_cfg test mux among
# the lane test inputs in the middle, and repair buffers the long wire
# between them, which is the clk_cfg source. Those buffers go, and the
# divider, its output inverter and the clk_cfg test mux move beside the
# clk_core test mux, so that the divider hangs on the clk_core root with a
# short wire and clk_cfg keeps within 420 ps. The three cells are sized up,
# as repair leaves clock paths alone.
set divider [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] \
                       {u_clock_div.clk_half*}] 0]
set divider [$block findInst $divider]
set cfg_mux [$block findInst u_cfg_test_mux.u_mux]
set cfg_select [$block findInst u_cfg_test_mux.u_select_inv]
set core_mux [$block findInst u_core_test_mux.u_mux]
set db [ord::get_db]

# Buffers from the divider's output to the mux, on either side of the one
# inverter on that path. Setup repair at placement can put a buffer after
# the inverter as well as before it.
set mux_input [[$cfg_mux findITerm A1] getNet]
set path_buffers {}
set inverter {}
set paths [list [list [[$divider findITerm QN] getNet] {} {}]]
while { [llength $paths] && $inverter eq {} } {
  set paths [lassign $paths entry]
  lassign $entry net buffers path_inverter
  if { $net eq $mux_input && $path_inverter ne {} } {
    set path_buffers $buffers
    set inverter $path_inverter
    break
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [string match INV* $master] && $path_inverter eq {} } {
      lappend paths [list [[$inst findITerm Y] getNet] $buffers $inst]
    } elseif { [string match BUF* $master] } {
      lappend paths [list [[$inst findITerm Y] getNet] [concat $buffers [$inst getName]] $path_inverter]
    }
  }
}
if { $inverter eq {} } {
  utl::error FLW 847 "No inverter path from the divider to u_cfg_test_mux."
}
if { [llength $path_buffers] } {
  remove_buffers {*}$path_buffers
}

lassign [$core_mux getLocation] x y
foreach {inst master} [list $divider SDFHx2_ASAP7_75t_L $inverter INVx3_ASAP7_75t_L \
                         $cfg_mux AO22x2_ASAP7_75t_L $cfg_select {}] {
  if { $master ne {} } {
    $inst swapMaster [$db findMaster $master]
  }
  $inst setLocation $x $y
}

# The divider's own next state and its scan successor lie elsewhere, and get
# a buffer of their own so that the flop drives the inverter alone
set far_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && $inst ne $inverter } {
    lappend far_loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if { [llength $far_loads] } {
  insert_buffer -load_pins $far_loads -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name divider_load_buffer -net_name divider_load_net
}
detailed_placement
utl::info FLW 846 "Divider beside u_core_test_mux, [llength $path_buffers] buffers taken off its output."
