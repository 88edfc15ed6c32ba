# ----------------------------------------------------------------------------
# eco_edit.tcl : counter clear and ID version 2 on the routed top
# ----------------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# ============================================================================
# Registers
# ============================================================================
# Registers keep their RTL names, with the mapped type as a suffix. The
# synthesis record gives the output pin and its polarity; every register
# used here must be recorded with its value stored from D and inverted at QN.
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\$_[A-Za-z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl_name] } {
    dict set registers $rtl_name $inst
  }
}

set polarity [dict create]
set record [open $::env(REGISTER_RECORD)]
foreach line [split [read $record] \n] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign [split $line \t] source fate instance pin sense
  dict set polarity $source "$pin $sense"
}
close $record

proc register {name} {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 860 "Register $name is not in the database."
  }
  if { ![dict exists $::polarity $name] || [dict get $::polarity $name] ne "QN inverted" } {
    utl::error FLW 861 "Register $name is not recorded with QN inverted."
  }
  return [dict get $::registers $name]
}

# Net that carries the inverse of a register's value
proc inverted_output {name} {
  return [[[register $name] findITerm QN] getNet]
}

# ============================================================================
# Cell and net creation
# ============================================================================
set created {}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc add_cell {master_name name connections x y} {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 862 "No master $master_name."
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::created $inst
  return $inst
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  return [list [expr { $x / [llength $insts] }] [expr { $y / [llength $insts] }]]
}

# ============================================================================
# Before the edit
# ============================================================================
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
report_worst_slack -max

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ============================================================================
# Clear decode
# ============================================================================
# clear = write_now & write_strobe[0] & (write_address == 1) & write_data[1],
# built from the registers' inverted outputs and given as its inverse.
set address_ones {}
for {set bit 1} {$bit < 10} {incr bit} {
  lappend address_ones [inverted_output "u_regfile.write_address\[$bit\]"]
}
set must_be_one [list [inverted_output "u_regfile.write_address\[0\]"] \
                      [inverted_output u_regfile.aw_held] [inverted_output u_regfile.w_held] \
                      [inverted_output "u_regfile.write_strobe\[0\]"] \
                      [inverted_output "u_regfile.write_data\[1\]"]]
set decode_registers {}
foreach name {u_regfile.aw_held u_regfile.w_held u_regfile.write_strobe[0] u_regfile.write_data[1]} {
  lappend decode_registers [register $name]
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend decode_registers [register "u_regfile.write_address\[$bit\]"]
}
lassign [centre $decode_registers] decode_x decode_y

set high_low  [add_net eco1_clear_address_low_net]
set high_high [add_net eco1_clear_address_high_net]
set strobe_ok [add_net eco1_clear_strobe_net]
set data_ok   [add_net eco1_clear_data_net]
set decoded   [add_net eco1_clear_decoded_net]
set clear_n   [add_net eco1_clear_n_net]
add_cell AND5x1_ASAP7_75t_R eco1_clear_address_low \
  [list A [lindex $address_ones 0] B [lindex $address_ones 1] C [lindex $address_ones 2] \
        D [lindex $address_ones 3] E [lindex $address_ones 4] Y $high_low] $decode_x $decode_y
add_cell AND4x1_ASAP7_75t_R eco1_clear_address_high \
  [list A [lindex $address_ones 5] B [lindex $address_ones 6] C [lindex $address_ones 7] \
        D [lindex $address_ones 8] Y $high_high] $decode_x $decode_y
add_cell NOR3x1_ASAP7_75t_R eco1_clear_strobe \
  [list A [lindex $must_be_one 0] B [lindex $must_be_one 1] C [lindex $must_be_one 2] Y $strobe_ok] \
  $decode_x $decode_y
add_cell NOR2x1_ASAP7_75t_R eco1_clear_data \
  [list A [lindex $must_be_one 3] B [lindex $must_be_one 4] Y $data_ok] $decode_x $decode_y
add_cell AND3x1_ASAP7_75t_R eco1_clear_decoded \
  [list A $high_low B $high_high C $strobe_ok Y $decoded] $decode_x $decode_y
add_cell NAND2x1_ASAP7_75t_R eco1_clear_n \
  [list A $decoded B $data_ok Y $clear_n] $decode_x $decode_y

# ============================================================================
# Counter gates
# ============================================================================
# Each counter register's D is ANDed with the inverse of the clear. The gate
# takes the register's place and is legalized beside it.
set counters {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend counters "u_event_counters.frame_count\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend counters "u_event_counters.align_errors\[$bit\]" "u_event_counters.incomplete_frames\[$bit\]"
}

set gated {}
foreach name $counters {
  set flop [register $name]
  lassign [$flop getLocation] x y
  lappend gated [list $x $y $flop]
}

# Four leaf buffers, each for the gates of 16 registers in a band of the
# counters' spread along its longer side
set xs {}
set ys {}
foreach entry $gated {
  lappend xs [lindex $entry 0]
  lappend ys [lindex $entry 1]
}
set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
set gated [lsort -integer -index [expr { $spread_x >= $spread_y ? 0 : 1 }] $gated]

lassign [centre [lmap entry $gated { lindex $entry 2 }]] counters_x counters_y
set clear_trunk [add_net eco1_clear_trunk_net]
add_cell BUFx4_ASAP7_75t_R eco1_clear_root [list A $clear_n Y $clear_trunk] \
  [expr { ($decode_x + $counters_x) / 2 }] [expr { ($decode_y + $counters_y) / 2 }]

set index 0
for {set group 0} {$group < 4} {incr group} {
  set members [lrange $gated [expr { 16 * $group }] [expr { 16 * $group + 15 }]]
  set leaf [add_net eco1_clear_leaf_${group}_net]
  lassign [centre [lmap entry $members { lindex $entry 2 }]] leaf_x leaf_y
  add_cell BUFx4_ASAP7_75t_R eco1_clear_leaf_$group [list A $clear_trunk Y $leaf] $leaf_x $leaf_y
  foreach entry $members {
    lassign $entry x y flop
    set data_pin [$flop findITerm D]
    set old_data [$data_pin getNet]
    set new_data [add_net eco1_clear_d_${index}_net]
    $data_pin disconnect
    $data_pin connect $new_data
    add_cell AND2x2_ASAP7_75t_R eco1_clear_gate_$index [list A $old_data B $leaf Y $new_data] $x $y
    incr index
  }
}

# ============================================================================
# ID version 2
# ============================================================================
# ID 0x494C5601 becomes 0x494C5602. When a read of address 0 is returned
# (ar_held and read_address == 0), bit 0 is forced to 0 and bit 1 takes bit
# 0's old next value, which is the reset term alone at that address.
set address_zero {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_zero [inverted_output "u_regfile.read_address\[$bit\]"]
}
set bit0 [register "u_regfile.s_axi_rdata\[0\]"]
set bit1 [register "u_regfile.s_axi_rdata\[1\]"]
set id_registers [list $bit0 $bit1 [register u_regfile.ar_held]]
for {set bit 0} {$bit < 10} {incr bit} {
  lappend id_registers [register "u_regfile.read_address\[$bit\]"]
}
lassign [centre $id_registers] id_x id_y

set zero_low  [add_net eco1_id_address_low_net]
set zero_high [add_net eco1_id_address_high_net]
set held      [add_net eco1_id_held_net]
set select    [add_net eco1_id_select_net]
set select_n  [add_net eco1_id_select_n_net]
add_cell AND5x1_ASAP7_75t_R eco1_id_address_low \
  [list A [lindex $address_zero 0] B [lindex $address_zero 1] C [lindex $address_zero 2] \
        D [lindex $address_zero 3] E [lindex $address_zero 4] Y $zero_low] $id_x $id_y
add_cell AND5x1_ASAP7_75t_R eco1_id_address_high \
  [list A [lindex $address_zero 5] B [lindex $address_zero 6] C [lindex $address_zero 7] \
        D [lindex $address_zero 8] E [lindex $address_zero 9] Y $zero_high] $id_x $id_y
add_cell INVx1_ASAP7_75t_R eco1_id_held [list A [inverted_output u_regfile.ar_held] Y $held] $id_x $id_y
add_cell AND3x1_ASAP7_75t_R eco1_id_select [list A $zero_low B $zero_high C $held Y $select] $id_x $id_y
add_cell INVx1_ASAP7_75t_R eco1_id_select_n [list A $select Y $select_n] $id_x $id_y

set bit0_pin  [$bit0 findITerm D]
set bit1_pin  [$bit1 findITerm D]
set bit0_old  [$bit0_pin getNet]
set bit1_old  [$bit1_pin getNet]
set bit0_new  [add_net eco1_id_d0_net]
set bit1_new  [add_net eco1_id_d1_net]
$bit0_pin disconnect
$bit0_pin connect $bit0_new
$bit1_pin disconnect
$bit1_pin connect $bit1_new
lassign [$bit0 getLocation] x y
add_cell AND2x2_ASAP7_75t_R eco1_id_bit0 [list A $bit0_old B $select_n Y $bit0_new] $x $y
lassign [$bit1 getLocation] x y
add_cell AO21x1_ASAP7_75t_R eco1_id_bit1 [list A1 $select A2 $bit0_old B $bit1_old Y $bit1_new] $x $y

utl::info FLW 863 "[llength $created] cells added by the edit."

# ============================================================================
# Placement
# ============================================================================
# Every cell of the release is held while the new ones are legalized into
# free sites near the places given above.
set held_cells {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] in {PLACED} } {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}
global_connect
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $created {
  lassign [$inst getLocation] x y
  puts [format "placed %-28s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 864 "$moved cells of the release moved or changed."
}

# ============================================================================
# Setup
# ============================================================================
estimate_parasitics -placement
report_worst_slack -max
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 0 -verbose
  detailed_placement
}
report_checks -path_delay max -through [get_pins eco1_clear_n/Y] -format full_clock_expanded
report_checks -path_delay max -through [get_pins eco1_id_select/Y] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Routing of the nets that changed
# ============================================================================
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
utl::info FLW 865 "[dict size $changed] nets routed again after the edit."

# The global route is kept for the congestion check
global_route -end_incremental
write_db $::env(GROUTE_DB)
detailed_route -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_checks -path_delay max -through [get_pins eco1_clear_n/Y] -format full_clock_expanded
write_db $::env(OUTPUT_DB)
