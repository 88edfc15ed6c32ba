# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan held to their targets
# ----------------------------------------------------------------------------
# CHECK_STAGE floorplan reads the floorplan database, placed the placed one.

source $::env(TARGETS)
set stage $::env(CHECK_STAGE)
set failures 0
proc check { ok text } {
  global failures
  if { $ok } {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}
proc target { name } {
  global targets
  return [dict get $targets $name]
}

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um { value } {
  return [ord::dbu_to_microns $value]
}
proc um2 { value } {
  return [expr { [ord::dbu_to_microns 1] * [ord::dbu_to_microns 1] * $value }]
}

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------
check [expr { $::env(MAX_ROUTING_LAYER) eq [target max_routing_layer] }] \
  "routing layers end at $::env(MAX_ROUTING_LAYER) (target [target max_routing_layer])"

if { $stage eq "floorplan" } {

  # --------------------------------------------------------------------------
  # Outline and starting utilization
  # --------------------------------------------------------------------------
  # Cells, taps and the level's own macros over the core, hardened
  # partitions taken off both, after the scan swap
  set partitions     [expr { [info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : {} }]
  set cell_area      0
  set partition_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master isBlock] && [$master getName] in $partitions } {
      set partition_area [expr { $partition_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core_area   [expr { double([$core dx]) * [$core dy] - $partition_area }]
  set utilization [expr { 100.0 * $cell_area / $core_area }]
  lassign [target utilization_pct] low high
  check [expr { $utilization >= $low && $utilization <= $high }] \
    [format "starting utilization %.1f%% (target %s to %s%%)" $utilization $low $high]

  set aspect [expr { double([$die dy]) / [$die dx] }]
  check [expr { abs($aspect / [target aspect_ratio] - 1) <= [target aspect_tolerance] }] \
    [format "die %.3f x %.3f um, height to width %.3f (target %s)" \
       [um [$die dx]] [um [$die dy]] $aspect [target aspect_ratio]]
  puts [format "core %.3f x %.3f um, cells %.1f um2" [um [$core dx]] [um [$core dy]] [um2 $cell_area]]

  # --------------------------------------------------------------------------
  # Supply pins
  # --------------------------------------------------------------------------
  foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    check [expr { $layers eq [list [target supply_pin_layer]] }] \
      "$net pins on [join $layers {, }] (target [target supply_pin_layer])"
  }

} else {

  # --------------------------------------------------------------------------
  # Pin sides and layers
  # --------------------------------------------------------------------------
  set max_level [[[[ord::get_db] getTech] findLayer [target max_routing_layer]] getRoutingLevel]
  set misplaced {}
  set sided 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    set wanted {}
    foreach {pattern side} $pin_sides {
      if { [string match $pattern $name] } {
        set wanted $side
        break
      }
    }
    set box [$bterm getBBox]
    set distances [list \
      north [expr { [$die yMax] - [$box yMax] }] south [expr { [$box yMin] - [$die yMin] }] \
      east  [expr { [$die xMax] - [$box xMax] }] west  [expr { [$box xMin] - [$die xMin] }]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set level 0
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set level [expr { max($level, [[$shape getTechLayer] getRoutingLevel]) }]
      }
    }
    if { $side ne $wanted || $level > $max_level || $level == 0 } {
      lappend misplaced "$name ($side)"
    } else {
      incr sided
    }
  }
  check [expr { [llength $misplaced] == 0 }] \
    "$sided signal pins on their sides and layers[expr { [llength $misplaced] ? ", not [lrange $misplaced 0 9]" : "" }]"

  # --------------------------------------------------------------------------
  # Macros and keep-outs
  # --------------------------------------------------------------------------
  set halo [ord::microns_to_dbu [target macro_halo_um]]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
      check [expr { [$inst getOrient] in [target macro_orientations] }] \
        "macro [$inst getName] placed [$inst getOrient] (target [target macro_orientations])"
    }
  }
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set cell [$inst getBBox]
      if { [$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
           [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo } {
        incr intruders
      }
    }
  }
  check [expr { $intruders == 0 }] \
    "[llength $macros] macros, $intruders cells inside their [target macro_halo_um] um keep-out"
  set blockages [llength [$block getBlockages]]
  check [expr { $blockages == [target placement_blockages] }] \
    "$blockages placement blockages (target [target placement_blockages])"

  # --------------------------------------------------------------------------
  # Cell kinds
  # --------------------------------------------------------------------------
  set cells 0
  set slvt 0
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
    if { [string match DFFHQ* [$master getName]] } {
      lappend unscanned [$inst getName]
    }
  }
  set slvt_pct [expr { 100.0 * $slvt / $cells }]
  check [expr { $slvt_pct <= [target slvt_max_pct] }] \
    [format "%d cells, %.1f%% SLVT (target at most %s%%)" $cells $slvt_pct [target slvt_max_pct]]
  check [expr { [llength $unscanned] == 0 }] \
    "[llength $unscanned] plain flops left without scan[expr { [llength $unscanned] ? ", such as [lindex $unscanned 0]" : "" }]"

  # --------------------------------------------------------------------------
  # Clock domains of the scan flops
  # --------------------------------------------------------------------------
  # Traced back through buffers, inverters, clock gates and the clock muxes
  # to the clock ports, or to a register that divides a clock.
  proc clock_roots { net } {
    global clock_root_cache
    if { [info exists clock_root_cache($net)] } {
      return $clock_root_cache($net)
    }
    set roots {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] in $::env(CLOCK_PORTS) } {
        lappend roots [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match ICG* $master] } {
        set inputs [list [$inst findITerm CLK]]
      } elseif { [string match {*DFF*} $master] || [string match SDF* $master] } {
        set inputs {}
        lappend roots [$inst getName]
      } else {
        set inputs {}
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend inputs $input
          }
        }
      }
      foreach input $inputs {
        if { [$input getNet] ne "NULL" } {
          lappend roots {*}[clock_roots [$input getNet]]
        }
      }
    }
    set clock_root_cache($net) [lsort -unique $roots]
    return $clock_root_cache($net)
  }

  set scan_flops {}
  foreach inst [$block getInsts] {
    if { [string match {SDF[HL]*} [[$inst getMaster] getName]] } {
      lappend scan_flops $inst
      set domain($inst) [clock_roots [[$inst findITerm CLK] getNet]]
    }
  }

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------
  # From each scan_in, through buffers, inverters and lock-up latches, from
  # SI to the flop's QN, until a scan_out port is reached. A scan_in that
  # leads into a hardened partition's scan_in pin is that partition's chain.
  # A partition's other pins are functional loads of the flop, as are the D
  # pins behind the inverter that gives the flop's Q.
  proc next_links { net } {
    set links {}
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend links [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [[$inst getMaster] isBlock] } {
        if { [string match scan_in* $pin] } {
          lappend links [list partition $inst]
        }
      } elseif { [string match {SDF[HL]*} $master] && $pin eq "SI" } {
        lappend links [list flop $inst]
      } elseif { [string match DLL* $master] && $pin eq "D" } {
        lappend links [list latch $inst]
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
        lappend links {*}[next_links [[$inst findITerm Y] getNet]]
      }
    }
    return $links
  }

  set chain_count 0
  set chain_lengths {}
  set visited [dict create]
  set chain_faults {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
      continue
    }
    set net [$bterm getNet]
    if { [lsearch -index 0 [next_links $net] partition] >= 0 } {
      continue
    }
    incr chain_count
    set length 0
    set previous {}
    set latch_pending 0
    set end {}
    while { $end eq {} } {
      set links [next_links $net]
      set scan_links [lsearch -all -inline -not -index 0 $links port]
      set port_links [lsearch -all -inline -index 0 $links port]
      if { [llength $port_links] } {
        set end [lindex $port_links 0 1]
        break
      }
      if { [llength $scan_links] != 1 } {
        lappend chain_faults "chain $chain branches or stops after $length flops"
        break
      }
      lassign [lindex $scan_links 0] kind inst
      if { $kind eq "latch" } {
        if { $previous ne {} && [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$previous getName]] } {
          lappend chain_faults "chain $chain leaves its domain on the synchronizer stage [$previous getName]"
        }
        set latch_pending 1
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if { [dict exists $visited $inst] } {
        lappend chain_faults "[$inst getName] is in two chains"
        break
      }
      dict set visited $inst $chain
      if { $previous ne {} && $domain($previous) ne $domain($inst) && !$latch_pending } {
        lappend chain_faults "chain $chain changes domain at [$inst getName] without a lock-up latch"
      }
      set latch_pending 0
      set previous $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if { $end ne "scan_out\[$chain\]" } {
      lappend chain_faults "chain $chain ends at '$end'"
    }
    if { $previous ne {} &&
         [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$previous getName]] } {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$previous getName]"
    }
    lappend chain_lengths $length
  }

  check [expr { $chain_count == [target scan_chains] }] \
    "$chain_count scan chains (target [target scan_chains])"
  check [expr { [dict size $visited] == [llength $scan_flops] }] \
    "[dict size $visited] of [llength $scan_flops] scan flops in chains of [join $chain_lengths {, }]"
  set lengths [lsort -integer $chain_lengths]
  check [expr { [lindex $lengths end] - [lindex $lengths 0] <= [target scan_chain_spread] }] \
    "chain lengths within [target scan_chain_spread] of each other"
  check [expr { [llength $chain_faults] == 0 }] \
    "chains in domain order with lock-up latches[expr { [llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : "" }]"

  # --------------------------------------------------------------------------
  # Scan enable tree
  # --------------------------------------------------------------------------
  # Inverters count in pairs: every enable must see scan_en uninverted. A
  # partition takes scan_en at its own pin, which its own check follows.
  set enables 0
  set partition_enables {}
  set widest 0
  set foreign {}
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    set widest [expr { max($widest, [llength [$net getITerms]] - 1) }]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB)} $master] } {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        lappend nets [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
      } elseif { [string match {SDF[HL]*} $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted } {
        incr enables
      } elseif { [[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_en" && !$inverted } {
        lappend partition_enables [$inst getName]
      } elseif { !([string match ICG* $master] && !$inverted) } {
        lappend foreign [$inst getName]
      }
    }
  }
  set partition_count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL" } {
      incr partition_count
    }
  }
  check [expr { $enables == [llength $scan_flops] && [llength $partition_enables] == $partition_count &&
                [llength $foreign] == 0 }] \
    "scan_en reaches $enables of [llength $scan_flops] scan enables and [llength $partition_enables] of $partition_count partitions through buffers alone[expr { [llength $foreign] ? ", also [lrange $foreign 0 4]" : "" }]"
  check [expr { $widest <= [target scan_enable_fanout] }] \
    "scan_en tree fanout at most $widest (target [target scan_enable_fanout])"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if { $failures } {
  puts "Floorplan and scan targets, $stage: $failures failures"
  exit 1
}
puts "Floorplan and scan targets, $stage: all pass"
