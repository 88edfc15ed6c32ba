# ----------------------------------------------------------------------------
# pins.tcl : lane pins by edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc port_names { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL" } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# North: the demapper bus, under the top's dm ports of this lane
set north [port_names $block dm_*]

# South, west end: scan, towards the top's scan ports on its west side
set scan [concat [port_names $block scan_*] [port_names $block test_mode]]

# South: row interface, configuration, status, clocks and resets
set south {}
foreach pattern {row_* cfg_* sts_* clk_* *_rst_n} {
  lappend south {*}[port_names $block $pattern]
}

set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $scan  -region bottom:0-[expr { 0.2 * $width }]
set_io_pin_constraint -pin_names $south -region bottom:[expr { 0.2 * $width }]-$width

# Every signal port has a side
set sided [llength [concat $north $scan $south]]
set ports [llength [port_names $block *]]
if { $sided != $ports } {
  utl::error FLW 821 "$ports signal ports, of which only $sided have a side."
}
