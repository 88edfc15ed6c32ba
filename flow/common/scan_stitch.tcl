# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by clock domain and location
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# A domain is the set of clocks that reach the flop's clock pin, so flops
# behind clock gates and the lane clock mux join their root's domain.
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match {SDF[HL]*} [[$inst getMaster] getName]] } {
    continue
  }
  set clocks [lsort [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    get_name $clock
  }]]
  if { $clocks eq {} } {
    utl::error FLW 811 "Scan flop [$inst getName] has no clock."
  }
  dict lappend domain_flops $clocks $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Bands of eight rows, walked left to right and back, keep each link short.
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr { 8 * $row_height }]

proc serpentine_order { insts band_height } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { $y / $band_height }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lindex $entry 2
  }]
}

set sequence {}
set flop_domain [dict create]
foreach domain [lsort [dict keys $domain_flops]] {
  foreach inst [serpentine_order [dict get $domain_flops $domain] $band_height] {
    lappend sequence $inst
    dict set flop_domain $inst $domain
  }
}

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------
# A scan input that already drives pins feeds a hardened partition's chain
# in the RTL, so only the free ones take this level's flops.
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] &&
       [llength [[$bterm getNet] getITerms]] == 0 } {
    lappend scan_inputs $index
  }
}
set scan_inputs [lsort -integer $scan_inputs]
set chain_count [llength $scan_inputs]
if { $chain_count == 0 } {
  utl::error FLW 812 "No scan_in ports."
}
# Balanced lengths: the first chains take one flop more when the count does
# not divide evenly
set flop_count [llength $sequence]
set short_length [expr { $flop_count / $chain_count }]
set long_chains [expr { $flop_count % $chain_count }]

# A synchronizer's first stage must not drive scan_out or a lock-up latch,
# or the port's path or the latch starts at a metastable flop, and the
# crossing check counts the latch as a second load of that stage. Such a
# flop swaps places with the nearest other flop of its domain before it.
proc first_stage { inst } {
  return [regexp {\.stage1(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

set chains {}
set start 0
for { set part 0 } { $part < $chain_count } { incr part } {
  set length [expr { $short_length + ($part < $long_chains ? 1 : 0) }]
  set flops [lrange $sequence $start [expr { $start + $length - 1 }]]
  incr start $length
  set last [expr { [llength $flops] - 1 }]
  for { set end 0 } { $end <= $last } { incr end } {
    set inst [lindex $flops $end]
    set domain [dict get $flop_domain $inst]
    if { ![first_stage $inst] ||
         ($end < $last && [dict get $flop_domain [lindex $flops [expr { $end + 1 }]]] eq $domain) } {
      continue
    }
    for { set index [expr { $end - 1 }] } { $index >= 0 } { incr index -1 } {
      set other [lindex $flops $index]
      if { ![first_stage $other] && [dict get $flop_domain $other] eq $domain } {
        lset flops $index $inst
        lset flops $end $other
        break
      }
    }
    if { [first_stage [lindex $flops $end]] } {
      utl::error FLW 813 "Chain [lindex $scan_inputs $part] can only leave its domain on a synchronizer's first stage."
    }
  }
  lappend chains $flops
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockups 0
foreach chain $scan_inputs flops $chains {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  foreach inst $flops {

    # Lock-up latch at a change of domain, clocked by the launching flop's
    # clock, so the capturing domain gets half a cycle of hold.
    if { $previous ne {} && [dict get $flop_domain $previous] ne [dict get $flop_domain $inst] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst QN]
    set previous $inst
  }

  # scan_out is tied low in the RTL. The tie cell goes, and a buffer drives
  # the port from the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if { [llength [$port_net getBTerms]] > 1 } {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$port_net getITerms]] > 0 } {
    utl::error FLW 814 "scan_out\[$chain\] shares its net with other pins."
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
}

# New cells join the supplies that the grid step connected before them
global_connect

set lengths [lmap flops $chains { llength $flops }]
utl::info FLW 815 "Scan stitch: $flop_count flops in chains of $lengths, $lockups lock-up latches,\
  domains [join [dict keys $domain_flops] { | }]."
