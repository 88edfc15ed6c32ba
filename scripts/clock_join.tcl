# ----------------------------------------------------------------------------
# clock_join.tcl : divider on the clk_core tree and clk_cfg's trail
# ----------------------------------------------------------------------------
# Environment: CORNER_LIB_FILES, STAGE_DB, MODE_SDC, CORNER, STAGE, and
# SPEF or PARASITICS=placement with PLATFORM_DIR and CLOCK_WIRE_LAYER
# (optional). TRAIL_LIMIT (ps, optional) fails a trail above it.

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { [info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne "" } {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}

set block [ord::get_db_block]
set stage $::env(STAGE)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Tree levels above a clock net
# ----------------------------------------------------------------------------
# Up through the tree's buffers, inverters and clock gates to the first
# other driver, which is the root. Level 0 is the net that the root drives.
proc tree_nets { net } {
  set nets [list $net]
  while { [llength $nets] < 64 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      return [list [expr { [llength $bterms] ? "port [[lindex $bterms 0] getName]" : "undriven" }] $nets]
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list [$driver getName] $nets]
    }
    if { $net eq "NULL" } {
      return [list "open input of [$driver getName]" $nets]
    }
    lappend nets $net
  }
  return [list deep $nets]
}

proc fail { message } {
  puts "FAIL clock join $::stage $::corner: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Divider's clock pin
# ----------------------------------------------------------------------------
set dividers {}
foreach inst [$block getInsts] {
  if { [string match {u_clock_div.clk_half*} [$inst getName]] } {
    lappend dividers $inst
  }
}
if { [llength $dividers] != 1 } {
  fail "[llength $dividers] divider flops (u_clock_div.clk_half*), not 1"
}
set divider [lindex $dividers 0]
set join_net [[$divider findITerm CLK] getNet]
if { $join_net eq "NULL" } {
  fail "the divider's clock pin is open"
}
lassign [tree_nets $join_net] root nets
set level [expr { [llength $nets] - 1 }]
set root_net [lindex $nets end]

# ----------------------------------------------------------------------------
# Mean arrival of a group of registers
# ----------------------------------------------------------------------------
# Midway between early and late rising arrival at each clock pin, as the
# flow's divider choice takes it, over the pins that the clock reaches
proc mean_arrival { pattern clock } {
  set sum 0.0
  set count 0
  set levels {}
  foreach inst [$::block getInsts] {
    set pin [$inst findITerm CLK]
    if { ![string match $pattern [$inst getName]] || $pin eq "NULL" || ![[$inst getMaster] isSequential] } {
      continue
    }
    with_output_to_variable text { report_arrival -digits 3 [$inst getName]/CLK }
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      continue
    }
    set sum [expr { $sum + ($early + $late) / 2.0 }]
    incr count
    if { [$pin getNet] ne "NULL" } {
      lassign [tree_nets [$pin getNet]] leaf_root leaf_nets
      lappend levels [expr { [llength $leaf_nets] - 1 }]
    }
  }
  if { $count == 0 } {
    fail "no $clock arrival at any $pattern register"
  }
  return [list [expr { $sum / $count }] $count [lsort -integer -unique $levels]]
}

lassign [mean_arrival {u_regfile.*} clk_cfg] cfg_mean cfg_count cfg_levels
lassign [mean_arrival {u_event_counters.*} clk_core] core_mean core_count core_levels
set trail [expr { $cfg_mean - $core_mean }]

puts [format "clock join %s %s: divider %s on %s, level %d below %s (root net %s)" \
        $stage $corner [$divider getName] [$join_net getName] $level $root [$root_net getName]]
puts [format "clock join %s %s: event counters at levels %s of the clk_core tree, register file at levels %s of clk_cfg's" \
        $stage $corner [join $core_levels {, }] [join $cfg_levels {, }]]
puts [format "clock join %s %s: clk_cfg %.1f ps (%d u_regfile registers), clk_core %.1f ps (%d u_event_counters registers), trail %.1f ps" \
        $stage $corner $cfg_mean $cfg_count $core_mean $core_count $trail]

if { [info exists ::env(TRAIL_LIMIT)] && $::env(TRAIL_LIMIT) ne "" } {
  if { $trail > $::env(TRAIL_LIMIT) } {
    fail [format "clk_cfg trails the event counters by %.1f ps, limit %s ps" $trail $::env(TRAIL_LIMIT)]
  }
  puts [format "PASS clock join %s %s: clk_cfg trails the event counters by %.1f ps, limit %s ps" \
          $stage $corner $trail $::env(TRAIL_LIMIT)]
} else {
  puts [format "PASS clock join %s %s: measured, clk_cfg trails the event counters by %.1f ps" $stage $corner $trail]
}
