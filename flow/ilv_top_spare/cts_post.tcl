# ----------------------------------------------------------------------------
# cts_post.tcl : SRAM and divider clocks on the built tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set buffer_cell [lindex $::env(CTS_BUF_LIST) end]

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# The clock nets from a leaf up to the root, through the tree's buffers
proc tree_path { net } {
  set nets [list $net]
  while { 1 } {
    set driver [clock_driver $net]
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $nets
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
}

# Mean clk_core or clk_cfg arrival at the slow corner, midway between early
# and late, over the given pins
proc mean_arrival { pins clock } {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      set sum [expr { $sum + ($early + $late) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 845 "No $clock arrival at [lindex $pins 0]."
  }
  return [expr { $sum / $count }]
}

# The net of the path whose connection gives the lead closest to the aim.
# With SRAM_LEAD_RULE set to floor, the net with the smallest lead at or
# above the aim, or with the largest lead where none reaches it.
proc best_net { nets iterm reference reference_clock measured measured_clock aim } {
  set floor [expr { [info exists ::env(SRAM_LEAD_RULE)] && $::env(SRAM_LEAD_RULE) eq "floor" }]
  set best {}
  foreach net $nets {
    $iterm disconnect
    $iterm connect $net
    set lead [expr { [mean_arrival $reference $reference_clock] -
                     [mean_arrival $measured $measured_clock] }]
    if { $best eq {} } {
      set best [list $net $lead]
      continue
    }
    set held [lindex $best 1]
    if { $floor } {
      set better [expr { ($lead >= $aim && ($held < $aim || $lead < $held)) ||
                         ($lead < $aim && $held < $aim && $lead > $held) }]
    } else {
      set better [expr { abs($lead - $aim) < abs($held - $aim) }]
    }
    if { $better } {
      set best [list $net $lead]
    }
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  return $best
}

proc clock_pins { block pattern } {
  set pins {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" &&
         [[$inst getMaster] isSequential] } {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# SRAMs, about 90 ps ahead of their bank interface
# ----------------------------------------------------------------------------
# Each SRAM gets a tree buffer of its own beside its clock pin. That buffer
# is fed from the level of the tree above the bank interface's control
# registers that puts the SRAM nearest 90 ps ahead of all its interface
# registers at the slow corner. The SRAM's inputs need 50 ps of hold, and
# at a 60 ps lead its input pins took 751 hold buffers in release 1.1,
# while their setup slack was 545 ps.
foreach held $::held_clock_pins {
  lassign $held name pin root_name
  if { ![regexp {^u_bank([0-9]+)\.} $name -> bank] } {
    continue
  }
  set inst [$block findInst $name]
  set references [clock_pins $block "u_bank_if$bank.sram_*"]
  set controls [clock_pins $block "u_bank_if$bank.sram_\[acw\]*"]
  if { [llength $controls] == 0 } {
    utl::error FLW 842 "No address or control registers found for $name."
  }
  set leaf [[[$block findInst [lindex [split [lindex $controls 0] /] 0]] findITerm CLK] getNet]

  set sram_pin [$inst findITerm $pin]
  $sram_pin connect $leaf
  lassign [$sram_pin getAvgXY] found x y
  set buffer [insert_buffer -load_pins [list "$name/$pin"] -buffer_cell $buffer_cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name sram_clock_buffer -net_name sram_clock_net]
  set input [[$block findInst [get_name $buffer]] findITerm A]

  lassign [best_net [tree_path $leaf] $input $references clk_core \
             [list "$name/$pin"] clk_core 90.0] net lead
  utl::info FLW 843 [format "%s/%s fed from %s, %.1f ps ahead of its bank interface." \
                       $name $pin [$net getName] $lead]
}

# ----------------------------------------------------------------------------
# Divider, early on the clk_core tree
# ----------------------------------------------------------------------------
# The divider is hung on the deepest level of the tree that still brings the
# clk_cfg registers ahead of the clk_core counters that they read. Nearest
# to no lead, the choice fell one level deeper in release 1.0, by a fraction
# of a picosecond, which put clk_cfg 20 ps behind at the fast corner and
# added 56 ps of insertion at the slow one.
proc leads { nets iterm reference reference_clock measured measured_clock } {
  set result {}
  foreach net $nets {
    $iterm disconnect
    $iterm connect $net
    lappend result [list $net [expr { [mean_arrival $reference $reference_clock] -
                                      [mean_arrival $measured $measured_clock] }]]
  }
  return $result
}

set divider_net {}
foreach held $::held_clock_pins {
  lassign $held name pin root_name
  if { [string match {u_bank*} $name] } {
    continue
  }
  set iterm [[$block findInst $name] findITerm $pin]
  set neighbour [lindex [clock_pins $block {u_clock_div.u_reset_sync.stage2*}] 0]
  set leaf [[[$block findInst [lindex [split $neighbour /] 0]] findITerm CLK] getNet]
  set core_pins [clock_pins $block {u_event_counters.*}]
  set cfg_pins  [lrange [clock_pins $block {u_regfile.*}] 0 99]
  $iterm connect $leaf
  set best {}
  foreach entry [leads [tree_path $leaf] $iterm $core_pins clk_core $cfg_pins clk_cfg] {
    lassign $entry net lead
    utl::info FLW 848 [format "Divider on %s: clk_cfg %.1f ps ahead of clk_core." [$net getName] $lead]
    if { $lead >= 0.0 && ($best eq {} || $lead < [lindex $best 1]) } {
      set best $entry
    }
  }
  # Where no level keeps clk_cfg ahead, the root comes nearest, and hold
  # repair covers the few ps by which the counters' reads then trail
  if { $best eq {} } {
    foreach entry [leads [list [lindex [tree_path $leaf] end]] $iterm $core_pins clk_core $cfg_pins clk_cfg] {
      set best $entry
    }
    utl::warn FLW 850 [format "No level of the clk_core tree keeps clk_cfg ahead of clk_core; the root leaves it %.1f ps behind." \
                         [expr { -[lindex $best 1] }]]
  }
  lassign $best divider_net lead
  $iterm disconnect
  $iterm connect $divider_net
  utl::info FLW 844 [format "%s/%s on %s, clk_cfg %.1f ps ahead of clk_core." \
                       $name $pin [$divider_net getName] $lead]
}

source [file join [file dirname [info script]] .. common cts_post_spare.tcl]
