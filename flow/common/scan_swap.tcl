# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by scan flops
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 801 "scan_en has no net to drive the scan enables."
}

# Every DFFHQNx* has an SDFHx* twin of the same drive and Vt, and every
# falling-edge DFFLQNx* an SDFLx* twin. Flops with an asynchronous reset
# (DFFASRHQN) have none and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } {
    utl::error FLW 802 "No scan twin SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]."
  }

  # The new cell takes the old one's name, so registers still pair with the RTL
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 803 "Scan swap: $swapped flops now SDFH or SDFL."
