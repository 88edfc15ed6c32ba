# ----------------------------------------------------------------------------
# meco_edit.tcl : version 3 wired onto the spare top's spares
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# ============================================================================
# Lookup
# ============================================================================
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  if { ![dict exists $::instances $name] } {
    utl::error FLW 900 "No instance $name in the base."
  }
  return [dict get $::instances $name]
}

proc register {name} {
  set found {}
  dict for {key inst} $::instances {
    if { [string first "$name\$_" $key] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Register $name matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc net {name} {
  set found [$::block findNet $name]
  if { $found eq "NULL" } {
    utl::error FLW 902 "No net $name in the base."
  }
  return $found
}

# The nets that the change reads, each checked for its function on the
# base netlist before this script runs
set roles [dict create]
set table [open $::env(MECO_NETS)]
foreach line [split [read $table] \n] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign [split $line \t] role name
  dict set roles $role [net $name]
}
close $table

proc role {name} {
  if { ![dict exists $::roles $name] } {
    utl::error FLW 903 "No net for $name in $::env(MECO_NETS)."
  }
  return [dict get $::roles $name]
}

# ============================================================================
# Spares
# ============================================================================
# Free spares by kind, pool clusters first, each taken at most once
set changed [dict create]
set used {}
set free [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z]+)([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group index kind] } {
    if { $kind in {tiehi tielo} } {
      continue
    }
    dict lappend free $kind [list [expr { $group eq "p" ? 0 : 1 }] $inst]
  }
}

proc mark {net} {
  if { $net ne "NULL" } {
    dict set ::changed [$net getName] $net
  }
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# Nearest free spare of a kind to the cells that it serves, within the reach
# of the specification's metal-only rule; pool spares go first
proc take {kind anchors} {
  lassign [centre $anchors] x y
  set best {}
  foreach entry [dict get $::free $kind] {
    lassign $entry rank inst
    if { [lsearch -exact $::used $inst] >= 0 } {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $distance > $::env(SPARE_REACH_DBU) } {
      continue
    }
    if { $best eq "" || [list $rank $distance] < [lrange $best 0 1] } {
      set best [list $rank $distance $inst]
    }
  }
  if { $best eq "" } {
    utl::error FLW 904 "No free $kind spare within reach of [lmap a $anchors {$a getName}]."
  }
  set inst [lindex $best 2]
  lappend ::used $inst
  puts [format "spare %-22s %-6s %6.1f um from its cells" [$inst getName] $kind \
          [expr { [lindex $best 1] / 1000.0 }]]
  return $inst
}

# Connects a taken spare: each input leaves its tie net, and the output
# drives a new net
proc wire {inst connections} {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if { $old ne "NULL" } {
      $old setDoNotTouch 0
      mark $old
      $iterm disconnect
    }
    $iterm connect $net
    mark $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  mark $net
  return $net
}

# Moves a load pin onto another net
proc move {inst pin net} {
  set iterm [$inst findITerm $pin]
  mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark $net
}

proc drivers {args} {
  set result {}
  foreach net $args {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend result [$iterm getInst]
      }
    }
  }
  return $result
}

proc loads_of {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend result $iterm
    }
  }
  return $result
}

# ============================================================================
# CTRL.freeze_counters
# ============================================================================
# The flop stores the bit, so its QN is the freeze's inverse, which every
# gate below takes. Its data multiplexer is an AOI22 on the inverted write
# data and hold value, and the synchronous reset an AND2 after it.
set shuffle    [register u_regfile.shuffle_identity]
set write_bit  [register u_regfile.write_data\[2\]]
set flop       [take flop [list $shuffle $write_bit]]
set freeze_n   [new_net meco1_freeze_n]
set freeze_d   [new_net meco1_freeze_d]
set write_pair [new_net meco1_ctrl_write_pair]
set write_n    [new_net meco1_ctrl_write_n]
set write_en   [new_net meco1_ctrl_write]
set freeze_mux [new_net meco1_freeze_next]

set anchors [list $shuffle $write_bit]
wire [take and2 $anchors] [list A [role write_address_ctrl] B [role write_now] Y $write_pair]
wire [take nand2 $anchors] [list A $write_pair B [role write_strobe_0] Y $write_n]
wire [take inv $anchors] [list A $write_n Y $write_en]
wire [take aoi22 $anchors] [list A1 $write_en A2 [role write_data_2_n] B1 $write_n B2 $freeze_n Y $freeze_mux]
wire [take and2 $anchors] [list A $freeze_mux B [role cfg_reset_n] Y $freeze_d]

# Clock from the leaf net of the neighbouring register file flops, and the
# place in the scan chain between write_data[2] and shuffle_identity
set scan_in [[$shuffle findITerm SI] getNet]
if { $scan_in ne [[$write_bit findITerm QN] getNet] } {
  utl::error FLW 905 "shuffle_identity does not follow write_data\[2\] in its scan chain."
}
wire $flop [list CLK [[$shuffle findITerm CLK] getNet] D $freeze_d \
                 SE [[$shuffle findITerm SE] getNet] SI $scan_in QN $freeze_n]
move $shuffle SI $freeze_n

# ============================================================================
# Counter enables
# ============================================================================
# Each event is gated where its fan-out to the counter registers leaves the
# fan-out to the interrupt pulses. An OR of the reset-or-clear term with the
# event becomes reset_or_clear | (event & ~freeze), an AND with the event
# is ANDed with ~freeze, and the frame event's inverse is replaced by a NAND.
lassign [list] frame_cells align_cells incomplete_cells
foreach name [dict keys $instances] {
  foreach {prefix var} {frame_count frame_cells align_errors align_cells incomplete_frames incomplete_cells} {
    if { [string match "u_event_counters.$prefix\\\[*" $name] } {
      lappend $var [dict get $instances $name]
    }
  }
}

# In shift both trees are scan_clk, and the clk_cfg branch of the new flop
# leads the counters' clk_core branch, so the freeze reaches the counter
# gates through a spare buffer for hold.
set counter_freeze_n [new_net meco1_counter_freeze_n]
wire [take buf [concat $frame_cells $align_cells $incomplete_cells]] [list A $freeze_n Y $counter_freeze_n]

foreach {event cells} [list align $align_cells incomplete $incomplete_cells] {
  set update [role ${event}_update]
  set gated  [new_net meco1_${event}_update]
  set targets [loads_of $update]
  wire [take ao22 $cells] [list A1 [role reset_or_clear] A2 [role reset_or_clear] \
                                B1 $update B2 $counter_freeze_n Y $gated]
  foreach iterm $targets {
    move [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
}

# The frame event enters its OR gate with the reset-or-clear term through an
# AND2, which leaves the clear's path to the counters as it was
set frame_or [lindex [drivers [role frame_update]] 0]
if { [[$frame_or findITerm B] getNet] ne [role frame_event] } {
  utl::error FLW 909 "The frame event is not the B input of [$frame_or getName]."
}
set frame_gated_event [new_net meco1_frame_event]
wire [take and2 $frame_cells] [list A [role frame_event] B $counter_freeze_n Y $frame_gated_event]
move $frame_or B $frame_gated_event

# Frame event into eleven counter registers beside the frame pulse
set frame_and   [role frame_and]
set frame_gated [new_net meco1_frame_and]
set targets {}
foreach iterm [loads_of $frame_and] {
  if { ![string match u_event_counters.pulse_delayed* [string map {\\ {}} [[$iterm getInst] getName]]] } {
    lappend targets $iterm
  }
}
wire [take and2 $frame_cells] [list A $frame_and B $counter_freeze_n Y $frame_gated]
foreach iterm $targets {
  move [$iterm getInst] [[$iterm getMTerm] getName] $frame_gated
}

# Frame event's inverse into four counter registers
set frame_n       [role frame_event_n]
set frame_n_gated [new_net meco1_frame_event_n]
set targets {}
foreach iterm [loads_of $frame_n] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    continue
  }
  set feeds_pulse 0
  foreach output [[$iterm getInst] getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      foreach load [loads_of [$output getNet]] {
        if { [string match u_event_counters.held* [string map {\\ {}} [[$load getInst] getName]]] } {
          set feeds_pulse 1
        }
      }
    }
  }
  if { !$feeds_pulse } {
    lappend targets $iterm
  }
}
wire [take nand2 $frame_cells] [list A [role frame_event] B $counter_freeze_n Y $frame_n_gated]
foreach iterm $targets {
  if { ![string match {[A-D]} [[$iterm getMTerm] getName]] } {
    utl::error FLW 906 "Unexpected load [[$iterm getInst] getName] of the frame event's inverse."
  }
  move [$iterm getInst] [[$iterm getMTerm] getName] $frame_n_gated
}

# The one alignment counter bit that takes the event directly keeps it, and
# the other input of that product term is gated instead
set direct {}
foreach iterm [loads_of [role align_event]] {
  foreach output [[$iterm getInst] getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      foreach load [loads_of [$output getNet]] {
        if { [string match u_event_counters.align_errors\\\[* [string map {\\ {}} [[$load getInst] getName]]] } {
          lappend direct [$iterm getInst]
        }
      }
    }
  }
}
if { [llength $direct] != 1 || [[[lindex $direct 0] findITerm A1] getNet] ne [role align_event] } {
  utl::error FLW 908 "Expected one alignment counter gate on the event's A1, found [llength $direct]."
}
set direct [lindex $direct 0]
set term_input [[$direct findITerm A2] getNet]
set term_gated [new_net meco1_align_direct]
wire [take and2 $align_cells] [list A $term_input B $counter_freeze_n Y $term_gated]
move $direct A2 $term_gated

# ============================================================================
# Read data
# ============================================================================
# CTRL bit 2 and ID bit 0 are ORed into their s_axi_rdata registers' D
# behind the read-accept qualifier and the reset, where version 2 loads 0.
# The decode gates stand beside the read decode, whose weakest drivers
# cannot reach the s_axi_rdata registers' corner of the die, and the weak
# address-0 select is buffered there.
set rdata0 [register u_regfile.s_axi_rdata\[0\]]
set rdata2 [register u_regfile.s_axi_rdata\[2\]]

set accept      [new_net meco1_read_accept]
set high_zero   [new_net meco1_ctrl_address_high]
set address_1   [new_net meco1_read_address_1]
set middle_zero [new_net meco1_ctrl_address_middle]
set low_freeze  [new_net meco1_ctrl_address_low]
set upper       [new_net meco1_ctrl_address_upper]
set lower       [new_net meco1_ctrl_address_lower]
set id_select   [new_net meco1_id_select]
set decode      [drivers [role read_address_3_2_nonzero] [role read_address_id] [role read_address_0_n]]

wire [take nor2 [drivers [role read_held_n] [role cfg_reset]]] \
  [list A [role read_held_n] B [role cfg_reset] Y $accept]
wire [take nor2 [drivers [role read_address_9_8_nonzero] [role read_address_7_4_nonzero]]] \
  [list A [role read_address_9_8_nonzero] B [role read_address_7_4_nonzero] Y $high_zero]
wire [take inv $decode] [list A [role read_address_1_n] Y $address_1]
wire [take nor2 $decode] [list A [role read_address_3_2_nonzero] B $address_1 Y $middle_zero]
wire [take nor2 $decode] [list A [role read_address_0_n] B $freeze_n Y $low_freeze]
wire [take and2 $decode] [list A $high_zero B $middle_zero Y $upper]
wire [take and2 $decode] [list A $low_freeze B $accept Y $lower]
wire [take buf [drivers [role read_address_id]]] [list A [role read_address_id] Y $id_select]

foreach {register term_a term_b} [list $rdata2 $upper $lower $rdata0 $accept $id_select] {
  set data_pin [$register findITerm D]
  set old_data [$data_pin getNet]
  set new_data [new_net meco1_[string map {. _ \[ _ \] {} \\ {}} [lindex [split [$register getName] \$] 0]]_d]
  wire [take ao22 [list $register]] [list A1 $old_data A2 $old_data B1 $term_a B2 $term_b Y $new_data]
  move $register D $new_data
}

# ============================================================================
# Nets to route
# ============================================================================
utl::info FLW 907 "[llength $used] spares used, [dict size $changed] nets to route."
set out [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out $name
}
close $out
set out [open $::env(USED_SPARES) w]
foreach inst $used {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
               [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [join $pins " "]]
}
close $out

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
